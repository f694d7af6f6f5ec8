`timescale 1ns/1fs

module uba_tb;

    // RECORD KINDS AND ACTIONS
    localparam int ACTION = 1;
    localparam int WORD = 2;
    localparam int GRANT = 3;
    localparam int REPORT = 4;
    localparam int BEAT = 5;
    localparam int CANDIDATE = 6;
    localparam int BURST = 7;
    localparam int END = 255;

    localparam int OP_END = 0;
    localparam int OP_WRITE = 1;
    localparam int OP_READ = 2;
    localparam int OP_STATE_CHECK = 3;
    localparam int OP_STATE_CLEAR = 4;
    localparam int OP_STATE_ANY = 5;
    localparam int OP_EPOCH = 6;
    localparam int OP_CALIBRATE = 7;
    localparam int OP_SEGMENT = 8;
    localparam int OP_WAIT_SEGMENT = 9;
    localparam int OP_DRAIN = 10;
    localparam int OP_READY = 11;
    localparam int OP_RESET = 12;
    localparam int OP_HOLD_RESET = 13;
    localparam int OP_RX_CLOCK = 14;
    localparam int OP_STOP_RX = 15;
    localparam int OP_SCAN = 16;
    localparam int OP_STOP_RESUME = 17;
    localparam int OP_STATE_COUNTS = 18;
    localparam int OP_APB_PULSE = 19;
    localparam int OP_ADJACENT_DRIFT = 20;

    localparam int MODE_ERROR = 1;
    localparam int MODE_FIRST_CYCLE = 2;
    localparam int MODE_TIMEOUT = 4;
    localparam int MODE_NONZERO = 8;
    localparam int MODE_UNCHECKED = 16;
    localparam int MODE_RETRY = 32;

    localparam int CHECK_EXACT = 0;
    localparam int CHECK_ANY_OFFSET = 1;
    localparam int CHECK_ZERO_OFFSET = 2;
    localparam int CHECK_TRUNCATED = 3;
    localparam int CHECK_OFFSET_STEP = 4;
    localparam int CHECK_WORD_SLIP = 5;

    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] DOMAIN_STATUS = 12'h004;
    localparam logic [11:0] DELIMITER_LO = 12'h100;
    localparam logic [11:0] DELIMITER_HI = 12'h104;
    localparam logic [11:0] TOLERANCE = 12'h108;
    localparam logic [11:0] RX_HIT_COUNT = 12'h110;
    localparam logic [11:0] WINDOW = 12'h200;
    localparam logic [11:0] KP = 12'h208;
    localparam logic [11:0] STATE_ONU = 12'h214;
    localparam logic [11:0] STATE_COMMAND = 12'h218;
    localparam logic [11:0] STATE_LO = 12'h21C;
    localparam logic [11:0] STATE_HI = 12'h220;
    localparam logic [11:0] PHASE_LAST = 12'h3FC;

    localparam real RX_HALF = 0.643;
    localparam real RX_PERIOD = 1.286;
    localparam real PCLK_HALF = 5.0;
    localparam real TCK_HALF = 5.0;
    localparam real WATCHDOG_NS = 100000.0;
    localparam int SCRIPT_SIZE = 16384;

    // CLOCKS AND RESETS
    real sys_half = 0.48225;
    real period_ns = 0.9645;
    logic sys_clk = 1'b0;
    logic rx_clk = 1'b0;
    logic pclk = 1'b0;
    logic tck = 1'b0;
    logic rx_running = 1'b1;
    logic sys_rst_n = 1'b0;
    logic rx_rst_n = 1'b0;
    logic apb_rst_n = 1'b0;
    logic crossing_access_done = 1'b0;

    // PORTS
    logic [63:0] rx_data = '0;
    logic [5:0]  rx_phase = '0;
    logic [63:0] grant_tdata = '0;
    logic        grant_tvalid = 1'b0;
    logic        grant_tready;
    logic [63:0] report_tdata;
    logic        report_tvalid;
    logic        report_tready = 1'b1;
    logic [63:0] payload_tdata;
    logic        payload_tvalid;
    logic        payload_tlast;
    logic [8:0]  payload_tuser;
    logic        payload_tready = 1'b1;
    logic [11:0] apb_addr = '0;
    logic        apb_sel = 1'b0;
    logic        apb_enable = 1'b0;
    logic        apb_write = 1'b0;
    logic [31:0] apb_wdata = '0;
    logic [31:0] apb_rdata;
    logic        apb_ready;
    logic        apb_slverr;
    logic [7:0]  scan_in = '0;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_out;

    uba dut (
        .rx_clk         (rx_clk),
        .rx_rst_n       (rx_rst_n),
        .rx_data        (rx_data),
        .rx_phase       (rx_phase),
        .sys_clk        (sys_clk),
        .sys_rst_n      (sys_rst_n),
        .grant_tdata    (grant_tdata),
        .grant_tvalid   (grant_tvalid),
        .grant_tready   (grant_tready),
        .report_tdata   (report_tdata),
        .report_tvalid  (report_tvalid),
        .report_tready  (report_tready),
        .payload_tdata  (payload_tdata),
        .payload_tvalid (payload_tvalid),
        .payload_tlast  (payload_tlast),
        .payload_tuser  (payload_tuser),
        .payload_tready (payload_tready),
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .apb_addr       (apb_addr),
        .apb_sel        (apb_sel),
        .apb_enable     (apb_enable),
        .apb_write      (apb_write),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr),
        .tck            (tck),
        .scan_in        (scan_in),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_out       (scan_out)
    );

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
            sys_half = period_ns / 2.0;
        end
        // verilator lint_off ZERODLY
        forever begin
            #(sys_half);
            sys_clk = ~sys_clk;
        end
        // verilator lint_on ZERODLY
    end

    // rx_clk stops low, so a restart always begins with a rising edge
    initial begin
        forever begin
            #(RX_HALF);
            if (rx_running || rx_clk) begin
                rx_clk = ~rx_clk;
            end
        end
    end

    initial begin
        forever begin
            #(PCLK_HALF);
            pclk = ~pclk;
        end
    end

    // tck stops low like rx_clk, and its edges fall between those of pclk
    logic tck_running = 1'b0;

    initial begin
        #(1.7);
        forever begin
            #(TCK_HALF);
            if (tck_running || tck) begin
                tck = ~tck;
            end
        end
    end

    // FAILURE
    string test_name = "workload";
    int mismatches = 0;
    logic debug = 1'b0;

    task automatic fail(input string message);
        $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
        $error("%s", message);
        $finish;
    endtask

    task automatic mismatch(input string message);
        mismatches++;
        if (mismatches <= 12) begin
            $display("mismatch: %s", message);
        end
    endtask

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog");
    end

    // SCRIPT
    logic [127:0] script [0:SCRIPT_SIZE-1];
    logic [119:0] actions[$];
    logic [119:0] words[$];
    logic [119:0] grants[$];
    logic [119:0] expected_reports[$];
    logic [119:0] expected_beats[$];
    logic [63:0]  candidates[$];
    logic [119:0] bursts[$];
    int           segment_first_word[int];
    int           segment_first_grant[int];
    int           segment_grant_count[int];

    task automatic load_script();
        string path;
        int index;
        int kind;
        int segment;
        path = $sformatf("tests/cases/%s.hex", test_name);
        for (index = 0; index < SCRIPT_SIZE; index++) begin
            script[index] = {8'hFF, 120'b0};
        end
        $readmemh(path, script);
        for (index = 0; index < SCRIPT_SIZE; index++) begin
            kind = int'(script[index][127:120]);
            if (kind == END) begin
                break;
            end
            segment = int'(script[index][119:112]);
            case (kind)
                ACTION: actions.push_back(script[index][119:0]);
                WORD: begin
                    if (!segment_first_word.exists(segment)) begin
                        segment_first_word[segment] = words.size();
                    end
                    words.push_back(script[index][119:0]);
                end
                GRANT: begin
                    if (!segment_first_grant.exists(segment)) begin
                        segment_first_grant[segment] = grants.size();
                        segment_grant_count[segment] = 0;
                    end
                    segment_grant_count[segment]++;
                    grants.push_back(script[index][119:0]);
                end
                REPORT: expected_reports.push_back(script[index][119:0]);
                BEAT: expected_beats.push_back(script[index][119:0]);
                CANDIDATE: candidates.push_back(script[index][63:0]);
                BURST: bursts.push_back(script[index][119:0]);
                default: fail($sformatf("record %0d of %s has kind %0d", index, path, kind));
            endcase
        end
        if (actions.size() == 0) begin
            fail($sformatf("no script in %s", path));
        end
    endtask

    // DELIMITER
    logic [63:0] delimiter = '0;

    // RX WORD SOURCE
    longint      rx_index = 0;
    logic        map_valid = 1'b0;
    logic [31:0] map_first_bit = '0;
    longint      map_index = 0;
    logic        calibration_pending = 1'b0;
    longint      calibration_index = 0;
    logic        segment_active = 1'b0;
    longint      segment_start = 0;
    longint      segment_end = 0;
    int          segment_record = 0;
    int          segment_repeat = 0;
    int          segment_number = 0;
    logic [31:0] segment_position = '0;
    logic        sample_pending = 1'b0;
    logic [31:0] sample_position = '0;
    realtime     sample_time[logic [31:0]];

    function automatic logic [31:0] position_of(input longint index);
        return map_first_bit + 32'(index - map_index);
    endfunction

    always @(negedge rx_clk) begin
        logic [119:0] record;
        rx_data = '0;
        rx_phase = '0;
        sample_pending = 1'b0;
        if (calibration_pending && rx_index == calibration_index) begin
            rx_data = delimiter;
        end else if (segment_active && rx_index >= segment_start) begin
            record = words[segment_record];
            rx_data = record[63:0];
            rx_phase = record[69:64];
            sample_pending = 1'b1;
            sample_position = segment_position;
            segment_position++;
            segment_repeat++;
            if (segment_repeat >= int'(record[111:96])) begin
                segment_repeat = 0;
                segment_record++;
                if (segment_record >= words.size() || int'(words[segment_record][119:112]) != segment_number) begin
                    segment_active = 1'b0;
                end
            end
        end
        rx_index++;
    end

    always @(posedge rx_clk) begin
        if (sample_pending) begin
            sample_time[sample_position] = $realtime;
        end
    end

    // GRANT SOURCE
    logic [63:0] grant_queue[$];
    logic        grant_taken = 1'b0;
    int          grants_accepted = 0;

    always @(negedge sys_clk) begin
        if (grant_taken) begin
            void'(grant_queue.pop_front());
            grants_accepted++;
        end
        if (grant_queue.size() > 0) begin
            grant_tvalid = 1'b1;
            grant_tdata = grant_queue[0];
        end else begin
            grant_tvalid = 1'b0;
            grant_tdata = '0;
        end
        #(0.01);
        grant_taken = grant_tvalid && grant_tready;
    end

    // OUTPUT SINKS
    int          report_mode = 0;
    int          payload_mode = 0;
    logic [15:0] ready_lfsr = 16'hACE1;
    int          era = 0;
    logic [63:0] received_reports[$];
    int          received_report_era[$];
    realtime     received_report_time[$];
    logic [73:0] received_beats[$];
    int          received_beat_era[$];
    logic        report_shown = 1'b0;
    realtime     report_shown_time = 0.0;
    logic        sys_quiet = 1'b0;
    logic        apb_quiet = 1'b0;
    logic        outputs_live = 1'b0;
    logic        report_waiting = 1'b0;
    logic [63:0] report_held = '0;
    logic        payload_waiting = 1'b0;
    logic [73:0] payload_held = '0;

    function automatic logic ready_value(input int mode, input logic previous, input logic random);
        case (mode)
            1: return 1'b0;
            2: return random;
            3: return ~previous;
            default: return 1'b1;
        endcase
    endfunction

    always @(negedge sys_clk) begin
        ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
        report_tready = ready_value(report_mode, report_tready, ready_lfsr[0]);
        payload_tready = ready_value(payload_mode, payload_tready, ready_lfsr[7]);
        #(0.01);
        if (outputs_live) begin
            sample_outputs();
        end
    end

    task automatic sample_outputs();
        if (report_tvalid && !report_shown) begin
            report_shown = 1'b1;
            report_shown_time = $realtime - 0.01 - sys_half;
        end
        if (report_tvalid && report_tready) begin
            received_reports.push_back(report_tdata);
            received_report_era.push_back(era);
            received_report_time.push_back(report_shown_time);
            report_shown = 1'b0;
            if (debug) begin
                $display("%0.3f report %016h", $realtime, report_tdata);
            end
        end
        if (!report_tvalid) begin
            report_shown = 1'b0;
        end
        if (payload_tvalid && payload_tready) begin
            received_beats.push_back({payload_tlast, payload_tuser, payload_tdata});
            received_beat_era.push_back(era);
        end
        if (sys_quiet && (grant_tready || report_tvalid || payload_tvalid)) begin
            fail("a sys port accepts a transfer during sys_rst_n");
        end

        // a valid word is held until it is taken
        if (sys_rst_n && report_waiting && (!report_tvalid || report_tdata != report_held)) begin
            fail("report_tvalid or report_tdata changes before the report is taken");
        end
        if (sys_rst_n && payload_waiting
            && (!payload_tvalid || {payload_tlast, payload_tuser, payload_tdata} != payload_held)) begin
            fail("payload changes before it is taken");
        end
        report_waiting = sys_rst_n && report_tvalid && !report_tready;
        report_held = report_tdata;
        payload_waiting = sys_rst_n && payload_tvalid && !payload_tready;
        payload_held = {payload_tlast, payload_tuser, payload_tdata};
    endtask

    always @(negedge pclk) begin
        if (apb_quiet && apb_ready) begin
            fail("apb_ready high during apb_rst_n");
        end
    end

    task automatic sys_cycles(input int count);
        repeat (count) @(negedge sys_clk);
    endtask

    task automatic pclk_cycles(input int count);
        repeat (count) @(negedge pclk);
    endtask

    // APB MASTER
    // In scan mode the APB slave runs on tck, and the master follows it
    logic apb_on_tck = 1'b0;

    task automatic apb_fall();
        if (apb_on_tck) begin
            @(negedge tck);
        end else begin
            @(negedge pclk);
        end
    endtask

    task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] rdata, output logic error, output int cycles);
        apb_fall();
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = address;
        apb_wdata = data;
        apb_fall();
        apb_enable = 1'b1;
        cycles = 0;
        forever begin
            #(PCLK_HALF - 1.0);
            cycles++;
            if (apb_ready) begin
                break;
            end
            if (cycles > 200) begin
                fail($sformatf("APB transfer to 0x%03h hangs", address));
            end
            apb_fall();
        end
        rdata = apb_rdata;
        error = apb_slverr;
        apb_fall();
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
    endtask

    task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [31:0] expected, input int mode, output logic [31:0] rdata);
        logic error;
        int cycles;
        int tries;
        tries = 0;
        forever begin
            apb_transfer(write, address, data, rdata, error, cycles);
            if ((mode & MODE_RETRY) == 0 || tries >= 40) begin
                break;
            end
            if (!error && (write || rdata == expected)) begin
                break;
            end
            tries++;
            pclk_cycles(10);
        end
        if ((mode & MODE_ERROR) != 0) begin
            if (!error) begin
                fail($sformatf("access to 0x%03h ends without apb_slverr", address));
            end
            if (!write && rdata != 0) begin
                fail($sformatf("read of 0x%03h with apb_slverr returns 0x%08h", address, rdata));
            end
        end else if (error) begin
            fail($sformatf("access to 0x%03h ends with apb_slverr", address));
        end
        if (((mode & MODE_FIRST_CYCLE) != 0) && cycles != 1) begin
            fail($sformatf("access to 0x%03h ends after %0d access cycles, not in the first", address, cycles));
        end
        if (((mode & MODE_TIMEOUT) != 0) && (cycles < 63 || cycles > 67)) begin
            fail($sformatf("access to 0x%03h times out after %0d cycles, not 64", address, cycles));
        end
        if (!write && (mode & (MODE_ERROR | MODE_UNCHECKED)) == 0) begin
            if (((mode & MODE_NONZERO) != 0) && rdata == 0) begin
                fail($sformatf("read of 0x%03h returns zero", address));
            end
            if ((mode & MODE_NONZERO) == 0 && rdata != expected) begin
                fail($sformatf("read of 0x%03h returns 0x%08h, expected 0x%08h", address, rdata, expected));
            end
        end
    endtask

    task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] rdata;
        apb_access(1'b1, address, data, 32'h0, 0, rdata);
    endtask

    task automatic apb_read_check(input logic [11:0] address, input logic [31:0] expected, input int mode);
        logic [31:0] rdata;
        apb_access(1'b0, address, 32'h0, expected, mode, rdata);
    endtask

    task automatic state_read(input int onu, output logic [63:0] word);
        logic [31:0] low;
        logic [31:0] high;
        apb_write_check(STATE_ONU, 32'(onu));
        apb_write_check(STATE_COMMAND, 32'd1);
        apb_access(1'b0, STATE_LO, 32'h0, 32'h0, MODE_UNCHECKED, low);
        apb_access(1'b0, STATE_HI, 32'h0, 32'h0, MODE_UNCHECKED, high);
        word = {high, low};
    endtask

    // CALIBRATION
    task automatic calibrate();
        int earlier;
        int index;
        int waited;
        logic [63:0] report;
        earlier = received_reports.size();
        calibration_index = rx_index + 2;
        calibration_pending = 1'b1;
        wait (rx_index > calibration_index);
        calibration_pending = 1'b0;
        waited = 0;
        forever begin
            for (index = earlier; index < received_reports.size(); index++) begin
                if (received_reports[index][63:60] == 4'd5) begin
                    break;
                end
            end
            if (index < received_reports.size()) begin
                break;
            end
            waited++;
            if (waited > 3000) begin
                fail("no unsolicited report for the calibration delimiter");
            end
            sys_cycles(1);
        end
        report = received_reports[index];
        if (report[37:32] != 6'd0 || report[59:52] != 8'd0) begin
            fail($sformatf("calibration report 0x%016h has offset or ONU set", report));
        end
        received_reports.delete(index);
        received_report_era.delete(index);
        received_report_time.delete(index);
        map_first_bit = report[31:0];
        map_index = calibration_index;
        map_valid = 1'b1;
    endtask

    // SEGMENTS
    task automatic run_segment(input int number, input logic [31:0] base, input logic blocking, input logic full);
        int index;
        int count;
        longint start;
        int waited;
        int earlier;
        if (!map_valid) begin
            fail("segment before calibration");
        end
        count = segment_grant_count.exists(number) ? segment_grant_count[number] : 0;
        if (count > 0) begin
            earlier = grants_accepted;
            for (index = 0; index < count; index++) begin
                grant_queue.push_back(grants[segment_first_grant[number] + index][63:0]);
            end

            // a full grant queue holds exactly 64 entries
            if (full) begin
                sys_cycles(300);
                if (grants_accepted - earlier != 64 || grant_tready) begin
                    fail($sformatf("grant queue takes %0d entries before grant_tready falls", grants_accepted - earlier));
                end
            end

            waited = 0;
            while (grant_queue.size() > ((count > 56) ? count - 56 : 0)) begin
                sys_cycles(1);
                waited++;
                if (waited > 4000) begin
                    fail("grants not accepted");
                end
            end
        end
        if (!segment_first_word.exists(number)) begin
            return;
        end
        start = map_index + longint'($signed(base - map_first_bit));
        if (start < rx_index + 4) begin
            fail($sformatf("segment %0d starts %0d words late", number, rx_index + 4 - start));
        end
        start_words(number, base, start);
        if (blocking) begin
            wait (!segment_active);
        end
    endtask

    task automatic start_words(input int number, input logic [31:0] base, input longint start);
        int index;
        segment_end = start;
        for (index = segment_first_word[number]; index < words.size(); index++) begin
            if (int'(words[index][119:112]) != number) begin
                break;
            end
            segment_end += longint'(words[index][111:96]);
        end
        segment_number = number;
        segment_record = segment_first_word[number];
        segment_repeat = 0;
        segment_position = base;
        segment_start = start;
        segment_active = 1'b1;
    endtask

    // An aligned epoch goes in at the start of the four sys_clk cycles that hold three rx_clk
    // cycles, so the time base steps at the same place against the words in every run
    task automatic epoch(input logic [31:0] value, input logic aligned);
        int target;
        if (aligned) begin
            do begin
                @(negedge sys_clk);
            end while (longint'($realtime / period_ns) % 4 != 0);
            #(0.1);
        end
        target = grants_accepted + grant_queue.size() + 1;
        grant_queue.push_back({2'b10, 30'b0, value});
        wait (grants_accepted >= target);
    endtask

    // RESETS IN TRAFFIC
    task automatic sys_reset_in_traffic(input logic [31:0] window);
        logic [31:0] rdata;
        int cycles;
        wait (rx_index >= segment_end - 12);
        if (rx_index > segment_end) begin
            fail("reset comes after the end of its segment");
        end
        wait (rx_index >= segment_end + 1);
        @(negedge sys_clk);
        #(0.2);
        sys_rst_n = 1'b0;

        // a request that meets the reset in the sys domain
        crossing_access_done = 1'b0;
        fork
            begin
                logic [31:0] value;
                logic error;
                int length;
                apb_transfer(1'b0, WINDOW, 32'h0, value, error, length);
                if (!error && value != window) begin
                    fail($sformatf("WINDOW read across sys_rst_n returns 0x%08h", value));
                end
                crossing_access_done = 1'b1;
            end
        join_none
        sys_cycles(3);
        sys_quiet = 1'b1;
        wait (crossing_access_done);
        apb_read_check(DOMAIN_STATUS, 32'h0, MODE_UNCHECKED);
        apb_access(1'b0, DOMAIN_STATUS, 32'h0, 32'h0, MODE_UNCHECKED, rdata);
        if (rdata[0] != 1'b1) begin
            fail($sformatf("DOMAIN_STATUS 0x%08h during sys_rst_n", rdata));
        end
        apb_read_check(WINDOW, 32'h0, MODE_ERROR | MODE_FIRST_CYCLE);
        apb_read_check(DELIMITER_LO, delimiter[31:0], 0);
        sys_cycles(40);

        // release, with an access on every port in the first cycle
        @(negedge sys_clk);
        #(0.2);
        sys_rst_n = 1'b1;
        era++;
        grant_queue.push_back({2'b10, 30'b0, position_of(rx_index) + 32'd64});
        fork
            begin
                sys_cycles(2);
                sys_quiet = 1'b0;
                cycles = 2;
                while (!grant_tready) begin
                    if (report_tvalid || payload_tvalid) begin
                        fail("report or payload valid before the state banks are cleared");
                    end
                    sys_cycles(1);
                    cycles++;
                    if (cycles > 400) begin
                        fail("grant_tready stays low after sys_rst_n");
                    end
                end
                if (cycles < 128 || cycles > 150) begin
                    fail($sformatf("grant_tready rises %0d cycles after sys_rst_n, not about 128", cycles));
                end
            end
            begin
                logic [31:0] low;
                logic [31:0] high;
                logic error;
                int length;

                // the command arrives while the state banks are still clearing
                do begin
                    apb_transfer(1'b0, DOMAIN_STATUS, 32'h0, rdata, error, length);
                end while (rdata[0]);
                apb_access(1'b1, STATE_COMMAND, 32'd1, 32'h0, 0, rdata);
                apb_access(1'b0, STATE_LO, 32'h0, 32'h0, 0, low);
                apb_access(1'b0, STATE_HI, 32'h0, 32'h0, 0, high);
                apb_read_check(WINDOW, 32'd8, 0);
            end
        join
        wait (grant_queue.size() == 0);
    endtask

    task automatic rx_reset_in_traffic(input logic [31:0] window, input logic [31:0] tolerance);
        logic [31:0] rdata;
        int accepted;
        wait (rx_index >= segment_end - 12);
        if (rx_index > segment_end) begin
            fail("reset comes after the end of its segment");
        end
        wait (rx_index >= segment_end + 1);
        #(0.3);
        rx_rst_n = 1'b0;
        map_valid = 1'b0;

        // a request that meets the reset in the rx domain
        crossing_access_done = 1'b0;
        fork
            begin
                logic [31:0] value;
                logic error;
                int length;
                apb_transfer(1'b0, TOLERANCE, 32'h0, value, error, length);
                if (!error && value != tolerance && value != 32'd0) begin
                    fail($sformatf("TOLERANCE read across rx_rst_n returns 0x%08h", value));
                end
                crossing_access_done = 1'b1;
            end
        join_none
        wait (crossing_access_done);
        apb_access(1'b0, DOMAIN_STATUS, 32'h0, 32'h0, MODE_UNCHECKED, rdata);
        if (rdata[1:0] != 2'b10) begin
            fail($sformatf("DOMAIN_STATUS 0x%08h during rx_rst_n", rdata));
        end
        apb_read_check(TOLERANCE, 32'h0, MODE_ERROR | MODE_FIRST_CYCLE);
        apb_read_check(WINDOW, window, 0);
        accepted = grants_accepted;
        grant_queue.push_back(64'h0);
        sys_cycles(20);
        if (grants_accepted != accepted + 1) begin
            fail("grant port stalls during rx_rst_n");
        end

        // release, with an access on every port in the first cycle
        @(negedge rx_clk);
        #(0.3);
        rx_rst_n = 1'b1;
        apb_read_check(DELIMITER_LO, 32'h0, MODE_RETRY);
    endtask

    task automatic apb_reset_in_traffic();
        int cycles;
        @(negedge pclk);
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b1;
        apb_addr = PHASE_LAST;
        apb_wdata = 32'h2A;
        @(negedge pclk);
        apb_enable = 1'b1;
        #(1.0);
        apb_rst_n = 1'b0;
        pclk_cycles(2);
        #(1.0);
        apb_quiet = 1'b1;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'b0;
        pclk_cycles(6);
        #(2.0);
        apb_rst_n = 1'b1;
        repeat (2) @(posedge pclk);
        @(negedge pclk);
        apb_quiet = 1'b0;

        // first cycle after the reset
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_addr = ID;
        @(negedge pclk);
        apb_enable = 1'b1;
        cycles = 0;
        forever begin
            #(PCLK_HALF - 1.0);
            cycles++;
            if (apb_ready) begin
                break;
            end
            if (cycles > 8) begin
                fail("first access after apb_rst_n does not end");
            end
            @(negedge pclk);
        end
        if (apb_slverr || apb_rdata != 32'h55424101) begin
            fail($sformatf("ID reads 0x%08h after apb_rst_n", apb_rdata));
        end
        @(negedge pclk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_read_check(DOMAIN_STATUS, 32'h0, MODE_RETRY);
    endtask

    task automatic hold_reset(input int which, input int level);
        case (which)
            0: begin
                @(negedge sys_clk);
                #(0.2);
                sys_rst_n = (level == 0);
            end
            1: begin
                @(negedge rx_clk);
                #(0.3);
                rx_rst_n = (level == 0);
            end
            default: begin
                @(negedge pclk);
                #(1.3);
                apb_rst_n = (level == 0);
            end
        endcase
        if (level != 0) begin
            map_valid = 1'b0;
            pclk_cycles(5);
        end else if (which == 0) begin
            sys_cycles(300);
        end else begin
            pclk_cycles(5);
        end
    endtask

    task automatic stop_rx(input int count, input int absent);
        int earlier;
        int index;
        int seen;
        @(negedge rx_clk);
        #(0.1);
        earlier = received_reports.size();
        rx_running = 1'b0;
        map_valid = 1'b0;
        repeat (count) #(RX_PERIOD);
        seen = 0;
        for (index = earlier; index < received_reports.size(); index++) begin
            if (received_reports[index][63:60] == 4'd4) begin
                seen++;
            end
        end
        if (seen < absent) begin
            fail($sformatf("%0d absent reports while rx_clk stops, expected %0d", seen, absent));
        end
        rx_running = 1'b1;
    endtask

    // STOP AND RESUME
    // rx_clk stops right after the falling edge that drives the word at the stop position, so that
    // word is the first one taken after the restart, and the map moves on by the skipped words. The
    // segment starts lead words before the stop, with the words that are still in the receive
    // pipeline when rx_clk stops. A state read may start a given number of words before the restart.
    task automatic stop_resume(input int number, input logic [31:0] stop, input int count, input int lead,
                               input int command);
        longint target;
        logic command_done;
        wait (!segment_active);
        if (!map_valid) begin
            fail("stop before calibration");
        end
        target = map_index + longint'($signed(stop - map_first_bit));
        if (target - lead < rx_index + 4) begin
            fail($sformatf("stop comes %0d words late", rx_index + 4 - target + lead));
        end
        start_words(number, stop + 32'(count - lead), target - lead);
        wait (rx_index == target + 1);
        #(0.1);
        rx_running = 1'b0;
        map_first_bit = map_first_bit + 32'(count);

        command_done = command == 0;
        if (command != 0) begin
            fork
                begin
                    #(real'(count - command) * RX_PERIOD);
                    apb_write_check(STATE_COMMAND, 32'd1);
                    command_done = 1'b1;
                end
            join_none
        end

        repeat (count) #(RX_PERIOD);
        rx_running = 1'b1;
        wait (command_done);
    endtask

    // DRIFT REPORTS IN CONSECUTIVE CYCLES
    // Only drift updates issued in consecutive cycles give two drift reports a cycle apart
    task automatic adjacent_drift();
        int index;
        int later;
        realtime spacing;
        for (index = 0; index < received_reports.size(); index++) begin
            if (received_reports[index][63:60] == 4'd3) begin
                for (later = index + 1; later < received_reports.size(); later++) begin
                    if (received_reports[later][63:52] == received_reports[index][63:52]) begin
                        spacing = received_report_time[later] - received_report_time[index];
                        if (spacing > period_ns - 0.001 && spacing < period_ns + 0.001) begin
                            return;
                        end
                        break;
                    end
                end
            end
        end
        fail("no two drift reports of one ONU are taken in consecutive cycles");
    endtask

    // SCAN CAPTURE
    // select_model is scan_en as taken by the last falling tck edge, so a rising tck edge reaches
    // the fast domains exactly when it is set in scan mode
    logic        select_model = 1'b0;
    int          passed_rises = 0;
    realtime     tck_rise_time = -1.0;
    realtime     sys_rise_time = -1.0;
    logic        scan_watch = 1'b0;
    logic        capture_open = 1'b0;
    int          shift_takes = 0;
    int          capture_takes = 0;
    realtime     capture_take_time[$];
    logic [63:0] report_last = '0;

    always @(negedge tck) begin
        select_model = scan_en;
    end

    always @(posedge tck) begin
        tck_rise_time = $realtime;
        if (select_model && scan_mode) begin
            passed_rises++;
        end
    end

    always @(posedge sys_clk) begin
        sys_rise_time = $realtime;
    end

    // With report_tready high each change of the report word is a report taken on an internal edge
    always @(report_tdata) begin
        if (scan_watch) begin
            received_reports.push_back(report_last);
            received_report_era.push_back(era);
            received_report_time.push_back($realtime);
            if ($realtime == tck_rise_time && select_model) begin
                shift_takes++;
            end else if ($realtime == sys_rise_time && capture_open) begin
                capture_takes++;
                capture_take_time.push_back($realtime);
            end else begin
                fail("report taken outside a passed tck edge and a capture pulse");
            end
        end
        report_last = report_tdata;
    end

    // The count is read in shift, when the rx domain runs on tck
    task automatic rx_hits(output logic [15:0] count, output int rises);
        logic [31:0] rdata;
        logic error;
        int cycles;
        @(negedge tck);
        rises = passed_rises;
        apb_transfer(1'b0, RX_HIT_COUNT, 32'h0, rdata, error, cycles);
        if (error) begin
            fail("RX_HIT_COUNT read in shift ends with apb_slverr");
        end
        count = rdata[15:0];
    endtask

    task automatic capture(input int number);
        realtime second_fall;
        realtime spacing;

        // scan_en falls and rises at phases of tck that move from one capture to the next
        @(posedge tck);
        #(0.5 + 1.3 * real'(number % 7));
        capture_takes = 0;
        capture_take_time.delete();
        capture_open = 1'b1;
        scan_en = 1'b0;
        repeat (2) @(negedge tck);
        second_fall = $realtime;
        repeat (2) @(negedge tck);
        #(1.0 + 0.9 * real'(number % 5));
        scan_en = 1'b1;
        @(negedge tck);
        #(0.1);
        capture_open = 1'b0;

        if (capture_takes != 2) begin
            fail($sformatf("capture %0d takes %0d reports on sys_clk, not 2", number, capture_takes));
        end
        if (capture_take_time[0] <= second_fall) begin
            fail($sformatf("capture %0d pulse before the second falling tck edge", number));
        end
        spacing = capture_take_time[1] - capture_take_time[0];
        if (spacing < period_ns - 0.001 || spacing > period_ns + 0.001) begin
            fail($sformatf("capture %0d pulses %0.4f ns apart, not one sys_clk period", number, spacing));
        end
    endtask

    task automatic scan_test(input int captures);
        logic [15:0] hits_before;
        logic [15:0] hits_after;
        int rises_before;
        int rises_after;
        int takes_before;
        int rises_open;
        int number;

        // every word pair matches, so the hit count advances once per rx edge
        apb_write_check(TOLERANCE, 32'd64);
        sys_cycles(20);
        outputs_live = 1'b0;

        // shift entry, with the select flops loaded before scan_mode rises while tck is low
        scan_en = 1'b1;
        tck_running = 1'b1;
        repeat (3) @(negedge tck);
        #(1.0);
        scan_mode = 1'b1;
        apb_on_tck = 1'b1;
        repeat (3) @(negedge tck);
        report_last = report_tdata;
        scan_watch = 1'b1;

        // shift alone
        rx_hits(hits_before, rises_before);
        repeat (6) @(negedge tck);
        rx_hits(hits_after, rises_after);
        if (hits_after - hits_before != 16'(rises_after - rises_before)) begin
            fail($sformatf("rx domain takes %0d edges in shift for %0d tck edges", hits_after - hits_before,
                           rises_after - rises_before));
        end

        for (number = 0; number < captures; number++) begin
            rx_hits(hits_before, rises_before);

            // reports are taken in shift before and after the capture
            report_mode = 0;
            takes_before = shift_takes;
            rises_open = passed_rises;
            repeat (2) @(negedge tck);
            capture(number);
            repeat (2) @(negedge tck);
            report_mode = 1;
            if (shift_takes - takes_before != passed_rises - rises_open) begin
                fail($sformatf("%0d reports taken on %0d tck edges of shift", shift_takes - takes_before,
                               passed_rises - rises_open));
            end

            rx_hits(hits_after, rises_after);
            if (hits_after - hits_before != 16'(rises_after - rises_before + 2)) begin
                fail($sformatf("capture %0d: rx domain takes %0d edges, %0d tck edges and 2 pulses expected",
                               number, hits_after - hits_before, rises_after - rises_before));
            end
        end
        scan_watch = 1'b0;

        // functional mode again, with tck stopped low
        @(negedge tck);
        tck_running = 1'b0;
        #(TCK_HALF);
        scan_mode = 1'b0;
        apb_on_tck = 1'b0;
        scan_en = 1'b0;
        sys_cycles(50);
    endtask

    // SHORT APB RESET
    // apb_rst_n is low at one or two rising pclk edges and acts from the second edge after the first
    // of them. The first access is taken at the edge after it has acted, or later by wait_cycles,
    // so that a toggle cleared by the reset may not have come back yet. In the late form the cut
    // write is taken between the first low edge and the reset acting.
    task automatic apb_pulse(input logic [8:0] setting, input logic [31:0] value, input logic [31:0] previous);
        logic [1:0]  domains;
        logic [1:0]  outstanding;   // bits 3:2 expected at the first access
        logic        to_rx;
        logic        late;
        int          wait_cycles;
        int          low_edges;
        logic [11:0] address;
        logic [31:0] rdata;
        logic        error;
        int          cycles;
        int          tries;

        domains = setting[1:0];
        outstanding = setting[3:2];
        to_rx = setting[4];
        late = setting[5];
        wait_cycles = int'(setting[7:6]);
        low_edges = setting[8] ? 2 : 1;
        address = to_rx ? TOLERANCE : KP;

        // write cut by the reset
        apb_fall();
        if (late) begin
            #(1.0);
            apb_rst_n = 1'b0;
            apb_fall();
        end
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = 1'b1;
        apb_addr = address;
        apb_wdata = value;
        if (late) begin
            #(1.0);
            apb_rst_n = 1'b1;
        end
        apb_fall();
        apb_enable = 1'b1;
        if (!late) begin
            #(1.0);
            apb_rst_n = 1'b0;
            #(2.0 * PCLK_HALF * low_edges);
            apb_rst_n = 1'b1;
            apb_sel = 1'b0;
            apb_enable = 1'b0;
            apb_write = 1'b0;
            apb_fall();
        end
        if (apb_ready) begin
            fail("apb_ready high in the cycle in which apb_rst_n acts");
        end
        repeat (wait_cycles) begin
            apb_fall();
            apb_sel = 1'b0;
            apb_enable = 1'b0;
            apb_write = 1'b0;
        end

        // first access after the reset
        apb_transfer(1'b0, DOMAIN_STATUS, 32'h0, rdata, error, cycles);
        if (error || cycles != 1 || rdata[1:0] != domains || rdata[31:4] != 28'd0) begin
            fail($sformatf("first DOMAIN_STATUS read after a short apb_rst_n gives 0x%08h in %0d cycles", rdata, cycles));
        end
        if (rdata[3:2] != outstanding) begin
            fail($sformatf("DOMAIN_STATUS bits 3:2 read %b at the first access after a short apb_rst_n, expected %b",
                           rdata[3:2], outstanding));
        end
        apb_transfer(1'b0, ID, 32'h0, rdata, error, cycles);
        if (error || rdata != 32'h55424101 || cycles != 1) begin
            fail($sformatf("ID read after a short apb_rst_n gives 0x%08h in %0d cycles", rdata, cycles));
        end

        // requests settle within a few accesses
        tries = 0;
        forever begin
            apb_transfer(1'b0, DOMAIN_STATUS, 32'h0, rdata, error, cycles);
            if (error || cycles != 1 || rdata[1:0] != domains || rdata[31:4] != 28'd0) begin
                fail($sformatf("DOMAIN_STATUS reads 0x%08h after a short apb_rst_n", rdata));
            end
            if (rdata[3:2] == 2'b00) begin
                break;
            end
            tries++;
            if (tries > 8) begin
                fail("a request stays outstanding long after a short apb_rst_n");
            end
        end

        // the cut write takes effect once or not at all
        if (domains[to_rx] == 1'b0) begin
            apb_access(1'b0, address, 32'h0, 32'h0, MODE_UNCHECKED, rdata);
            if (rdata != value && rdata != previous) begin
                fail($sformatf("register 0x%03h reads 0x%08h after a write cut by apb_rst_n", address, rdata));
            end
        end
    endtask

    // INTERPRETER
    int any_last[256];

    task automatic run_script();
        logic [119:0] action;
        int op;
        int a;
        logic [31:0] b;
        logic [63:0] c;
        logic [63:0] word;
        int index;
        int found;
        foreach (any_last[onu]) begin
            any_last[onu] = 0;
        end
        foreach (actions[position]) begin
            action = actions[position];
            op = int'(action[119:112]);
            a = int'(action[111:96]);
            b = action[95:64];
            c = action[63:0];
            if (debug) begin
                $display("%0.3f action %0d %0h %0h %0h", $realtime, op, a, b, c);
            end
            case (op)
                OP_END: break;
                OP_WRITE: begin
                    logic [31:0] rdata;
                    apb_access(1'b1, a[11:0], b, 32'h0, int'(c), rdata);
                    if (a == int'(DELIMITER_LO) && c[0] == 1'b0) begin
                        delimiter[31:0] = b;
                    end
                    if (a == int'(DELIMITER_HI) && c[0] == 1'b0) begin
                        delimiter[63:32] = b;
                    end
                end
                OP_READ: apb_read_check(a[11:0], b, int'(c));
                OP_STATE_CHECK: begin
                    state_read(a, word);
                    if (word != c) begin
                        fail($sformatf("state word of ONU %0d is 0x%016h, expected 0x%016h", a, word, c));
                    end
                end
                OP_STATE_CLEAR: begin
                    apb_write_check(STATE_ONU, 32'(a));
                    apb_write_check(STATE_COMMAND, 32'd2);
                end
                OP_STATE_ANY: begin
                    state_read(a, word);
                    found = -1;
                    for (index = int'(b) + any_last[a]; index < int'(b) + int'(c); index++) begin
                        if (candidates[index] == word) begin
                            found = index - int'(b);
                            break;
                        end
                    end
                    if (found < 0) begin
                        fail($sformatf("state word of ONU %0d read during updates is 0x%016h, not a state left by its updates in order", a, word));
                    end
                    any_last[a] = found;
                end
                OP_EPOCH: epoch(b, a[0]);
                OP_CALIBRATE: calibrate();
                OP_SEGMENT: begin
                    foreach (any_last[onu]) begin
                        any_last[onu] = 0;
                    end
                    run_segment(a, b, c[0] == 1'b0, c[1]);
                end
                OP_WAIT_SEGMENT: wait (!segment_active);
                OP_DRAIN: sys_cycles(int'(b));
                OP_READY: begin
                    if (a == 0) begin
                        report_mode = int'(b);
                    end else begin
                        payload_mode = int'(b);
                    end
                end
                OP_RESET: begin
                    case (a)
                        0: sys_reset_in_traffic(b);
                        1: rx_reset_in_traffic(b, c[31:0]);
                        default: apb_reset_in_traffic();
                    endcase
                end
                OP_HOLD_RESET: hold_reset(a, int'(b));
                OP_RX_CLOCK: begin
                    if (a == 0) begin
                        @(negedge rx_clk);
                        #(0.1);
                    end
                    rx_running = (a != 0);
                    map_valid = 1'b0;
                end
                OP_STOP_RX: stop_rx(int'(b), int'(c));
                OP_SCAN: scan_test(a);
                OP_STOP_RESUME: stop_resume(a, b, int'(c[31:0]), int'(c[47:32]), int'(c[63:48]));
                OP_STATE_COUNTS: begin
                    state_read(a, word);
                    if (word[63:48] != c[63:48]) begin
                        fail($sformatf("counts of ONU %0d are 0x%04h, expected 0x%04h", a, word[63:48], c[63:48]));
                    end
                end
                OP_APB_PULSE: apb_pulse(a[8:0], b, c[31:0]);
                OP_ADJACENT_DRIFT: adjacent_drift();
                default: fail($sformatf("unknown action %0d", op));
            endcase
        end
    endtask

    // COMPARISON
    int          truncated_lengths[$];
    bit          report_matched[int];
    bit          beat_matched[int];
    real         latency_worst = 0.0;

    function automatic logic report_fits(input logic [119:0] entry, input logic [63:0] word, input int length);
        int mode;
        logic [63:0] expected;
        int step;
        int least;
        int most;
        int slip;
        mode = int'(entry[114:112]);
        expected = entry[63:0];
        case (mode)
            CHECK_ANY_OFFSET: return word[63:48] == 16'h7000;
            CHECK_ZERO_OFFSET: return word[63:32] == 32'h70000000;
            CHECK_OFFSET_STEP: begin
                step = int'($signed(word[47:32]));
                return word[63:48] == 16'h7000 && step >= int'($signed(entry[111:96])) - 3
                    && step <= int'($signed(entry[111:96])) + 3;
            end
            CHECK_WORD_SLIP: begin
                slip = int'($signed(word[31:0])) - int'($signed(expected[31:0]));
                return word[63:32] == expected[63:32] && slip % 4096 == 0
                    && slip >= -4096 * int'(entry[111:96]) && slip <= 4096 * int'(entry[111:96]);
            end
            CHECK_TRUNCATED: begin
                least = int'(entry[79:64]);
                most = int'(entry[95:80]);
                return {word[63:44], word[31:0]} == {expected[63:44], expected[31:0]}
                    && int'(word[43:32]) == length && length >= least && length <= most;
            end
            default: return word == expected;
        endcase
    endfunction

    task automatic compare_payload();
        int era_index;
        int next;
        int received;
        int group;
        logic [119:0] entry;
        logic [73:0] beat;
        logic prefix;
        for (era_index = 0; era_index <= era; era_index++) begin
            int expected_list[$];
            int received_list[$];
            foreach (expected_beats[index]) begin
                if (int'(expected_beats[index][119:116]) == era_index) begin
                    expected_list.push_back(index);
                end
            end
            foreach (received_beats[index]) begin
                if (received_beat_era[index] == era_index) begin
                    received_list.push_back(index);
                end
            end
            prefix = expected_list.size() > 0 && expected_beats[expected_list[0]][115];
            next = 0;
            received = 0;
            group = 0;
            while (next < expected_list.size()) begin
                entry = expected_beats[expected_list[next]];
                if (received >= received_list.size()) begin
                    if (!prefix) begin
                        mismatch($sformatf("era %0d: %0d payload words missing from word %0d",
                                           era_index, expected_list.size() - next, next));
                    end
                    break;
                end
                beat = received_beats[received_list[received]];
                if (entry[114]) begin
                    group++;
                    if (beat[63:0] != entry[63:0] || beat[71:64] != entry[71:64]) begin
                        mismatch($sformatf("era %0d payload word %0d of a cut burst: 0x%019h, expected 0x%019h",
                                           era_index, next, beat, entry[73:0]));
                    end
                    if (beat[73]) begin
                        if (!beat[72]) begin
                            mismatch($sformatf("era %0d payload word %0d: cut burst ends without tuser[8]", era_index, next));
                        end
                        truncated_lengths.push_back(group);
                        group = 0;
                        while (next < expected_list.size() && !expected_beats[expected_list[next]][73]) begin
                            next++;
                        end
                    end else if (beat[72] || entry[73]) begin
                        mismatch($sformatf("era %0d payload word %0d: cut burst flags wrong", era_index, next));
                    end
                end else begin
                    if (beat != entry[73:0]) begin
                        mismatch($sformatf("era %0d payload word %0d: 0x%019h, expected 0x%019h",
                                           era_index, next, beat, entry[73:0]));
                    end else begin
                        beat_matched[expected_list[next]] = 1'b1;
                    end
                end
                next++;
                received++;
            end
            if (received < received_list.size()) begin
                mismatch($sformatf("era %0d: %0d payload words more than expected", era_index,
                                   received_list.size() - received));
            end
        end
    endtask

    task automatic compare_reports();
        int kind;
        int era_index;
        int position;
        int truncated;
        logic [119:0] entry;
        logic [63:0] word;
        logic prefix;
        real latency;
        truncated = 0;
        for (kind = 1; kind <= 7; kind++) begin
            for (era_index = 0; era_index <= era; era_index++) begin
                int expected_list[$];
                int received_list[$];
                foreach (expected_reports[index]) begin
                    if (int'(expected_reports[index][63:60]) == kind && int'(expected_reports[index][119:116]) == era_index) begin
                        expected_list.push_back(index);
                    end
                end
                foreach (received_reports[index]) begin
                    if (int'(received_reports[index][63:60]) == kind && received_report_era[index] == era_index) begin
                        received_list.push_back(index);
                    end
                end
                prefix = expected_list.size() > 0 && expected_reports[expected_list[0]][115];
                if (received_list.size() > expected_list.size()
                    || (!prefix && received_list.size() < expected_list.size())) begin
                    mismatch($sformatf("era %0d: %0d reports of type %0d, expected %0d", era_index,
                                       received_list.size(), kind, expected_list.size()));
                end
                for (position = 0; position < expected_list.size() && position < received_list.size(); position++) begin
                    int length;
                    entry = expected_reports[expected_list[position]];
                    word = received_reports[received_list[position]];
                    length = -1;
                    if (int'(entry[114:112]) == CHECK_TRUNCATED) begin
                        length = (truncated < truncated_lengths.size()) ? truncated_lengths[truncated] : -1;
                        truncated++;
                    end
                    if (!report_fits(entry, word, length)) begin
                        mismatch($sformatf("era %0d report %0d of type %0d: 0x%016h, expected 0x%016h (check %0d)",
                                           era_index, position, kind, word, entry[63:0], int'(entry[114:112])));
                    end else begin
                        report_matched[expected_list[position]] = 1'b1;
                        if ((kind == 1 || kind == 2) && sample_time.exists(entry[95:64])) begin
                            latency = (received_report_time[received_list[position]] - sample_time[entry[95:64]]) / period_ns;
                            if (latency > latency_worst) begin
                                latency_worst = latency;
                            end
                        end
                    end
                end
            end
        end
    endtask

    task automatic figures();
        longint all_words;
        longint good_words;
        int index;
        int beat;
        logic whole;
        logic [31:0] mark;
        all_words = 0;
        good_words = 0;
        foreach (bursts[position]) begin
            all_words += longint'(bursts[position][119:96]);
            mark = bursts[position][95:64];
            whole = 1'b0;
            foreach (expected_reports[index]) begin
                if ((expected_reports[index][63:60] == 4'd1 || expected_reports[index][63:60] == 4'd2)
                    && expected_reports[index][95:64] == mark && report_matched.exists(index)) begin
                    whole = 1'b1;
                end
            end
            for (beat = int'(bursts[position][47:24]); beat < int'(bursts[position][47:24]) + int'(bursts[position][23:0]); beat++) begin
                if (!beat_matched.exists(beat)) begin
                    whole = 1'b0;
                end
            end
            if (whole) begin
                good_words += longint'(bursts[position][119:96]);
            end
        end
        if (all_words > 0) begin
            $display("FIGURE throughput_gbps %0.2f", 64.0 * real'(good_words) / (RX_PERIOD * real'(all_words)));
            $display("FIGURE timestamp_latency_cycles %0d", int'($ceil(latency_worst - 1.0e-6)));
        end
    endtask

    // MAIN
    initial begin
        void'($value$plusargs("test=%s", test_name));
        debug = $test$plusargs("debug");
        load_script();

        // outputs are judged only once the resets have acted
        sys_cycles(10);
        outputs_live = 1'b1;
        @(negedge pclk);
        #(1.3);
        apb_rst_n = 1'b1;
        pclk_cycles(2);
        @(negedge sys_clk);
        #(0.2);
        sys_rst_n = 1'b1;
        sys_cycles(200);
        @(negedge rx_clk);
        #(0.3);
        rx_rst_n = 1'b1;
        sys_cycles(50);

        run_script();
        sys_cycles(400);
        compare_payload();
        compare_reports();
        if (test_name == "workload") begin
            figures();
        end
        $display("%s: %0d reports, %0d payload words, worst time stamp latency %0.2f cycles",
                 test_name, received_reports.size(), received_beats.size(), latency_worst);
        if (mismatches > 0) begin
            fail($sformatf("%0d mismatches", mismatches));
        end
        $display("BENCH PASS");
        $finish;
    end

endmodule
