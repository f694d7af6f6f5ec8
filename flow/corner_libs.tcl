# Cell libraries of one corner, and the SRAMs' typical view, which stands in at every corner
proc read_corner_libs {corner} {
    global cell_libs macro_libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach lib $cell_libs {
        regsub {_SS_} $lib "_${corner}_" lib
        if {![file exists $lib]} {
            error "no $corner library for $lib"
        }
        read_liberty $lib
    }
    foreach lib $macro_libs {
        read_liberty $lib
    }
}
