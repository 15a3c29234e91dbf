`timescale 1ns/1ps

module cavity_feedforward_tb;

    localparam int  STIMULUS_DEPTH   = 1 << 18;
    localparam int  BEAT_DEPTH       = 1 << 18;
    localparam int  TRIP_DEPTH       = 1 << 12;
    localparam int  DIAG_DEPTH       = 1 << 17;
    localparam real FIRST_EDGE_NS    = 10.0;
    localparam real DIAG_HALF_NS     = 8.0;
    localparam real DIAG_OFFSET_NS   = 13.71;   // first clk_diag edge, off the clk_rf grid
    localparam real APPLY_DELAY_NS   = 1.0;
    localparam int  TAIL_EDGES       = 16;
    localparam int  LATE_EDGES       = 64;
    localparam int  DRAIN_IDLE_BEATS = 64;
    localparam int  DRAIN_EDGES      = 20000;
    localparam int  QUIET_LEAD_LINES = 64;
    localparam int  LATENCY_WINDOW   = 64;
    localparam int  READY_PHASE      = 256;
    localparam int  PRESET_EDGES     = 4;        // uncounted clk_rf edges before the reset falls
    localparam int  STALL_LEAD_LINES = 24;
    localparam int  STALL_TAIL_LINES = 8;
    localparam real CHECK_LEAD_NS    = 0.3;      // outputs are judged this long before the next edge
    localparam real SHORT_PULSE_NS   = 1.0;
    localparam real TIE_GUARD_NS     = 0.2;      // pin changes keep clear of clk_diag edges
    localparam int  STALE_LOADS      = 3;        // clk_diag edges before a far request empties the FIFO
    localparam int  FLUSH_LIMIT      = 17;       // records that one reset can flush uncounted
    localparam int  COUNT_MARGIN     = 4;        // edges around a count's clear or read
    localparam int  CALM_LEAD_LINES  = 200;
    localparam int  NO_ASSERTION     = 1 << 30;

    // PORTS
    logic         clk_rf;
    logic         clk_diag;
    logic         rst_rf_n;
    logic         rst_diag_n;
    logic         link_valid;
    logic         link_pulse;
    logic [2:0]   link_cavity;
    logic [15:0]  link_probe_i;
    logic [15:0]  link_probe_q;
    logic [15:0]  link_forward_i;
    logic [15:0]  link_forward_q;
    logic [15:0]  link_error_i;
    logic [15:0]  link_error_q;
    logic         drive_valid;
    logic [2:0]   drive_cavity;
    logic [15:0]  drive_i;
    logic [15:0]  drive_q;
    logic         piezo_valid;
    logic [2:0]   piezo_cavity;
    logic [15:0]  piezo_value;
    logic [7:0]   trip;
    logic         dac_in_valid;
    logic [255:0] dac_in_data;
    logic         dac_out_valid;
    logic [255:0] dac_out_data;
    logic [63:0]  diag_tdata;
    logic         diag_tvalid;
    logic         diag_tlast;
    logic         diag_tready;
    logic         scan_en;
    logic         test_mode;
    logic [15:0]  scan_in;
    logic [15:0]  scan_out;

    cavity_feedforward dut (
        .clk_rf         (clk_rf),
        .clk_diag       (clk_diag),
        .rst_rf_n       (rst_rf_n),
        .rst_diag_n     (rst_diag_n),
        .link_valid     (link_valid),
        .link_pulse     (link_pulse),
        .link_cavity    (link_cavity),
        .link_probe_i   (link_probe_i),
        .link_probe_q   (link_probe_q),
        .link_forward_i (link_forward_i),
        .link_forward_q (link_forward_q),
        .link_error_i   (link_error_i),
        .link_error_q   (link_error_q),
        .drive_valid    (drive_valid),
        .drive_cavity   (drive_cavity),
        .drive_i        (drive_i),
        .drive_q        (drive_q),
        .piezo_valid    (piezo_valid),
        .piezo_cavity   (piezo_cavity),
        .piezo_value    (piezo_value),
        .trip           (trip),
        .dac_in_valid   (dac_in_valid),
        .dac_in_data    (dac_in_data),
        .dac_out_valid  (dac_out_valid),
        .dac_out_data   (dac_out_data),
        .diag_tdata     (diag_tdata),
        .diag_tvalid    (diag_tvalid),
        .diag_tlast     (diag_tlast),
        .diag_tready    (diag_tready),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CASE FILES
    // stimulus [105:104] 1 ns pulse of rst_diag_n, rst_rf_n; [113:106] reset pin offset in 0.1 ns
    logic [113:0] stimulus [STIMULUS_DEPTH];
    logic [67:0]  drive_expected [BEAT_DEPTH];
    logic [51:0]  piezo_expected [BEAT_DEPTH];
    logic [39:0]  trip_expected [TRIP_DEPTH];
    logic [63:0]  diag_expected [DIAG_DEPTH];
    logic [35:0]  diag_info [DIAG_DEPTH];      // [33] held by rst_diag, [32] uncertain, [31:0] write edge
    logic [31:0]  counts [16];

    int           stimulus_count;
    int           drive_count;
    int           piezo_count;
    int           trip_count;
    int           diag_count;

    // RUN SETTINGS
    string        test_name;
    real          period_ns;
    bit           case_loaded;
    logic         run_started;       // both reset pins have fallen; the next clk_rf edge is edge 0
    bit           trace;             // +trace prints every record received
    bit           random_ready;      // diag_tready toggles
    bit           strict_diag;       // every record must arrive, in order
    int unsigned  dac_valid_percent;
    int           last_drop_read_line;
    int           quiet_first [$];   // diag_tready stays high over these stimulus lines
    int           quiet_last [$];
    int           stall_first [$];   // and low over these, around each reset
    int           stall_last [$];
    int           calm_first;        // from here diag_tready toggles at a steady 3/4

    // RF SIDE STATE
    int           rf_edge;
    logic         rf_sync_first;
    logic         rf_sync_second;
    logic         diag_sync_first;
    logic         diag_sync_second;
    int           drive_pointer;
    int           piezo_pointer;
    int           trip_pointer;
    logic [7:0]   trip_value;
    logic [7:0]   previous_trip;
    int           compare_end;
    bit           draining;

    // DIAGNOSTICS STATE
    int           kind_index [5][DIAG_DEPTH];   // positions in diag.hex, per kind
    int           kind_size [5];
    int           kind_pointer [5];
    int           last_drop_position;     // position of the last DROP_COUNT read in the read-back list
    bit           last_drop_received;
    logic [15:0]  last_drop_value;
    bit           held_beat_pending;      // a beat was on the port when rst_rf_n fell
    logic [63:0]  held_beat;
    bit           record_received [DIAG_DEPTH];
    int           record_edge [DIAG_DEPTH];   // clk_rf edge of its transfer
    int           drop_read_index [$];        // DROP_COUNT read-backs received, and their values
    logic [15:0]  drop_read_value [$];
    int           rf_assert_count;        // clk_diag edges before the last rst_rf_n fall
    int           rf_assert_line;
    int           diag_assert_count;
    int           diag_assert_line;
    int           rf_assertions;
    int           diag_assertions;
    int           held_beats_tested;
    int           stale_loads_seen;
    int           beat_min_edge;          // the beat on the port must be written after this edge
    int           records_received;
    int           diag_idle_beats;
    int           diag_cycle;
    logic [31:0]  pulse_end_timestamp;
    bit           pulse_end_seen;
    int           update_cycles;
    logic [19:0]  readback_key [$];       // address and command of each read-back received
    int           readback_edge [$];

    // RESET ACCESSES
    int           access_line [$];
    logic [19:0]  access_key [$];

    // STIMULUS LINES OF RESETS AND COUNTS
    int           rf_fall_lines [$];
    int           diag_fall_lines [$];
    int           count_clear_lines [$];  // DROP_COUNT writes and rst_rf_n falls
    int           drop_read_lines [$];

    // FIGURES
    int           pulse_first_line;
    int           pulse_length;
    int           pulse_beats;
    int           trip_latency;

    logic         quench_found;
    logic [2:0]   quench_cavity;
    int           quench_line;
    logic         all_bits_toggled;

    // TEST MODE STEP
    bit           step_active;       // records go to step_records instead of the case's lists
    logic [63:0]  step_records [$];

    task automatic fail(input string reason);
        $display("BENCH FAIL: %s", reason);
        $error("%s", reason);
        $finish;
    endtask

    through_bus_checker u_through_bus_checker (
        .clk_rf           (clk_rf),
        .rst_rf_n         (rst_rf_n),
        .test_mode        (test_mode),
        .started          (run_started),
        .valid_percent    (dac_valid_percent),
        .dac_in_valid     (dac_in_valid),
        .dac_in_data      (dac_in_data),
        .dac_out_valid    (dac_out_valid),
        .dac_out_data     (dac_out_data),
        .all_bits_toggled (all_bits_toggled)
    );

    logic [7:0]   reference_trip;

    int           estimator_width;   // of the cases, from counts.hex

    interlock_reference u_interlock_reference (
        .clk_rf         (clk_rf),
        .rst_rf_n       (rst_rf_n),
        .started        (run_started),
        .width          (estimator_width),
        .link_valid     (link_valid),
        .link_pulse     (link_pulse),
        .link_cavity    (link_cavity),
        .link_probe_i   (link_probe_i),
        .link_probe_q   (link_probe_q),
        .link_forward_i (link_forward_i),
        .link_forward_q (link_forward_q),
        .trip           (reference_trip),
        .quench_found   (quench_found),
        .quench_cavity  (quench_cavity),
        .quench_line    (quench_line)
    );

    // CLOCKS
    initial begin
        int period_ps;

        clk_rf = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.307;
        period_ps = int'(period_ns * 1000.0 + 0.5);
        #(FIRST_EDGE_NS);
        forever begin
            clk_rf = 1'b1;
            #((period_ps / 2) / 1000.0);
            clk_rf = 1'b0;
            #((period_ps - period_ps / 2) / 1000.0);
        end
    end

    initial begin
        clk_diag = 1'b0;
        #(DIAG_OFFSET_NS - DIAG_HALF_NS);
        forever begin
            #(DIAG_HALF_NS);
            clk_diag = ~clk_diag;
        end
    end

    // WATCHDOG
    initial begin
        wait (case_loaded);
        #((stimulus_count + DRAIN_EDGES + 4 * LATE_EDGES) * period_ns + 1000.0);
        fail($sformatf("watchdog: run %s still going at edge %0d", test_name, rf_edge));
    end

    // CASE LOADING
    function automatic bit file_exists(string path);
        int descriptor;
        descriptor = $fopen(path, "r");
        if (descriptor == 0) return 1'b0;
        $fclose(descriptor);
        return 1'b1;
    endfunction

    task automatic require_file(string path);
        if (!file_exists(path)) fail($sformatf("case file %s is missing", path));
    endtask

    task automatic load_case();
        string directory;

        if (!$value$plusargs("cases=%s", directory)) directory = "tests/cases";
        directory = {directory, "/", test_name, "/"};
        foreach (counts[i]) counts[i] = '1;
        require_file({directory, "counts.hex"});
        require_file({directory, "stimulus.hex"});
        require_file({directory, "drive.hex"});
        require_file({directory, "piezo.hex"});
        require_file({directory, "trip.hex"});
        require_file({directory, "diag.hex"});
        require_file({directory, "diag_edge.hex"});
        $readmemh({directory, "counts.hex"}, counts);

        estimator_width = int'(counts[5]);
        if (estimator_width < 14 || estimator_width > 18) begin
            fail($sformatf("counts.hex of %s gives ESTIMATOR_WIDTH %0d", test_name, estimator_width));
        end
        drive_count    = int'(counts[0]);
        piezo_count    = int'(counts[1]);
        trip_count     = int'(counts[2]);
        diag_count     = int'(counts[3]);
        stimulus_count = int'(counts[4]);
        if (counts[0] > BEAT_DEPTH || counts[1] > BEAT_DEPTH || counts[2] > TRIP_DEPTH
            || counts[3] > DIAG_DEPTH || counts[4] > STIMULUS_DEPTH || counts[4] == 0) begin
            fail($sformatf("counts.hex of %s out of range: %0d %0d %0d %0d %0d", test_name, counts[0],
                           counts[1], counts[2], counts[3], counts[4]));
        end

        $readmemh({directory, "stimulus.hex"}, stimulus);
        if (drive_count > 0) $readmemh({directory, "drive.hex"}, drive_expected);
        if (piezo_count > 0) $readmemh({directory, "piezo.hex"}, piezo_expected);
        if (trip_count > 0) $readmemh({directory, "trip.hex"}, trip_expected);
        if (diag_count > 0) $readmemh({directory, "diag.hex"}, diag_expected);
        if (diag_count > 0) $readmemh({directory, "diag_edge.hex"}, diag_info);
    endtask

    // RUN SETTINGS
    task automatic select_run();
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        trace = $test$plusargs("trace");
        case (test_name)
            "workload", "quench", "config_in_pulse", "short_pulses", "tables", "consecutive", "timeout":
                dac_valid_percent = (test_name == "workload") ? 90 : 50;
            "through_bus":
                dac_valid_percent = 50;
            "diag_backpressure", "reset_rf", "reset_diag", "reset_crossing": begin
                dac_valid_percent = 50;
                random_ready      = 1'b1;
            end
            default: fail($sformatf("unknown run +test=%s", test_name));
        endcase
    endtask

    function automatic bit is_config_word(logic [113:0] word);
        return !word[101] && word[83:80] != 4'd0;
    endfunction

    function automatic bit is_drop_count_read(logic [63:0] record);
        return record[62:60] == 3'd4 && record[59:44] == 16'h0005 && record[43:40] == 4'd2;
    endfunction

    function automatic bit is_drop_count_write(logic [113:0] word);
        return is_config_word(word) && word[83:80] == 4'd1 && word[79:64] == 16'h0005 && !word[100];
    endfunction

    function automatic bit is_drop_count_read_word(logic [113:0] word);
        return is_config_word(word) && word[83:80] == 4'd2 && word[79:64] == 16'h0005 && !word[100];
    endfunction

    function automatic bit rf_falls(int line);
        return stimulus[line][104] || (line > 0 && stimulus[line - 1][103] && !stimulus[line][103]);
    endfunction

    function automatic bit diag_falls(int line);
        return stimulus[line][105] || (line > 0 && stimulus[line - 1][102] && !stimulus[line][102]);
    endfunction

    // Finds the longest pulse, the DROP_COUNT reads, the reset pulses and the access after each.
    task automatic scan_stimulus();
        int  start;
        bit  reset_fall;
        bit  rf_alone;
        bit  diag_alone;
        bit  mid_run_reset;
        int  last_clear_line;

        last_drop_read_line = -1;
        pulse_first_line    = -1;
        pulse_length        = 0;
        start               = -1;
        rf_alone            = 1'b0;
        diag_alone          = 1'b0;
        mid_run_reset       = 1'b0;
        last_clear_line     = -1;

        calm_first          = STIMULUS_DEPTH + DRAIN_EDGES;

        for (int line = 0; line < stimulus_count; line++) begin
            logic [113:0] word;
            word = stimulus[line];

            if (word[100] && word[103] && start < 0) start = line;
            if ((!word[100] || !word[103] || line == stimulus_count - 1) && start >= 0) begin
                if (line - start > pulse_length) begin
                    pulse_first_line = start;
                    pulse_length     = line - start;
                end
                start = -1;
            end

            // Reads of DROP_COUNT come after a quiet stretch, so that no record still waits in a
            // queue and the count covers every record written before the read.
            if (is_drop_count_read_word(word)) begin
                last_drop_read_line = line;
                drop_read_lines.push_back(line);
                quiet_first.push_back(line - QUIET_LEAD_LINES);
                quiet_last.push_back(line + TAIL_EDGES);
            end
            if (is_drop_count_write(word)) begin
                last_clear_line = line;
                count_clear_lines.push_back(line);
                quiet_first.push_back(line - QUIET_LEAD_LINES);
                quiet_last.push_back(line + QUIET_LEAD_LINES);
            end

            if (line > 0) begin
                reset_fall = rf_falls(line) || diag_falls(line);
                if (rf_falls(line)) begin
                    rf_fall_lines.push_back(line);
                    count_clear_lines.push_back(line);
                end
                if (diag_falls(line)) diag_fall_lines.push_back(line);
                if (reset_fall) begin
                    mid_run_reset   = 1'b1;
                    last_clear_line = line;
                    if (test_name == "reset_rf" || test_name == "reset_diag") begin
                        stall_first.push_back(line - STALL_LEAD_LINES);
                        stall_last.push_back(line + STALL_TAIL_LINES);
                    end
                end
                if (rf_falls(line) && word[102] && !word[105]) rf_alone = 1'b1;
                if (diag_falls(line) && word[103] && !word[104]) diag_alone = 1'b1;
                if (diag_falls(line) && word[103] && !word[104] && test_name == "reset_crossing"
                    && line - CALM_LEAD_LINES < calm_first) begin
                    calm_first = line - CALM_LEAD_LINES;
                end

                // The synchronised release lets the third edge after the pin rises take the first word.
                if (((!stimulus[line - 1][103] && word[103]) || (!stimulus[line - 1][102] && word[102]))
                    && mid_run_reset && (test_name == "reset_rf" || test_name == "reset_diag")) begin
                    logic [113:0] access;
                    if (line + 2 >= stimulus_count) fail("case ends before the access after a reset");
                    access = stimulus[line + 2];
                    if (!access[101] && (!is_config_word(access) || access[83:80] > 4'd4)) begin
                        fail($sformatf("stimulus line %0d, the first accepted after a reset, holds no access",
                                       line + 2));
                    end
                    if (is_config_word(access) && (access[83:80] == 4'd2 || access[83:80] == 4'd4)) begin
                        access_line.push_back(line + 2);
                        access_key.push_back({access[79:64], access[83:80]});
                    end
                end
            end
        end

        if ((test_name == "reset_rf" || test_name == "reset_crossing") && !rf_alone) begin
            fail($sformatf("case %s applies no rst_rf_n alone", test_name));
        end
        if ((test_name == "reset_diag" || test_name == "reset_crossing") && !diag_alone) begin
            fail($sformatf("case %s applies no rst_diag_n alone", test_name));
        end
        if (test_name == "workload" && pulse_length == 0) fail("case workload holds no pulse");
        strict_diag = !random_ready && !mid_run_reset;
        if (!strict_diag && last_drop_read_line >= 0 && last_drop_read_line < last_clear_line) begin
            fail($sformatf("the last DROP_COUNT read (line %0d) comes before the reset or clear of line %0d",
                           last_drop_read_line, last_clear_line));
        end
        if (last_drop_read_line >= 0) begin
            quiet_first.push_back(last_drop_read_line - QUIET_LEAD_LINES);
            quiet_last.push_back(STIMULUS_DEPTH + DRAIN_EDGES);
        end
    endtask

    task automatic index_records();
        last_drop_position = -1;
        foreach (kind_size[kind]) kind_size[kind] = 0;
        for (int i = 0; i < diag_count; i++) begin
            int kind;
            kind = int'(diag_expected[i][62:60]);
            if (kind < 1 || kind > 4) fail($sformatf("diag.hex line %0d has kind %0d", i + 2, kind));
            kind_index[kind][kind_size[kind]] = i;
            if (is_drop_count_read(diag_expected[i])) last_drop_position = kind_size[kind];
            kind_size[kind] = kind_size[kind] + 1;
        end
    endtask

    // RF OUTPUT CHECKS
    task automatic check_beats(int edge_index, bit in_reset);
        bit   expect_drive;
        bit   expect_piezo;

        // trip
        while (trip_pointer < trip_count && int'(trip_expected[trip_pointer][39:8]) <= edge_index) begin
            if (int'(trip_expected[trip_pointer][39:8]) < edge_index) begin
                fail($sformatf("trip.hex line %0d is out of edge order", trip_pointer + 2));
            end
            trip_value   = trip_expected[trip_pointer][7:0];
            trip_pointer = trip_pointer + 1;
        end
        assert (trip == trip_value)
        else fail($sformatf("trip at edge %0d: expected %h, seen %h", edge_index, trip_value, trip));
        assert (trip == reference_trip)
        else fail($sformatf("trip at edge %0d: the bench's interlock reference gives %h, seen %h", edge_index,
                            reference_trip, trip));
        assert (!in_reset || trip == 8'hff)
        else fail($sformatf("trip at edge %0d under rst_rf_n: expected ff, seen %h", edge_index, trip));

        // drive
        if (drive_pointer < drive_count && int'(drive_expected[drive_pointer][67:36]) < edge_index) begin
            fail($sformatf("drive.hex line %0d is out of edge order", drive_pointer + 2));
        end
        expect_drive = drive_pointer < drive_count && int'(drive_expected[drive_pointer][67:36]) == edge_index;
        if (expect_drive) begin
            logic [67:0] beat;
            beat = drive_expected[drive_pointer];
            assert (drive_valid && drive_cavity == beat[34:32] && drive_q == beat[31:16] && drive_i == beat[15:0])
            else fail($sformatf("drive beat at edge %0d: expected cavity %0d i %h q %h, seen valid %0b cavity %0d i %h q %h",
                                edge_index, beat[34:32], beat[15:0], beat[31:16], drive_valid, drive_cavity,
                                drive_i, drive_q));
            drive_pointer = drive_pointer + 1;
        end else begin
            assert (!drive_valid && drive_cavity == 3'd0 && drive_i == 16'd0 && drive_q == 16'd0)
            else fail($sformatf("drive at edge %0d: expected no beat and zeros, seen valid %0b cavity %0d i %h q %h",
                                edge_index, drive_valid, drive_cavity, drive_i, drive_q));
        end
        assert (!in_reset || !drive_valid)
        else fail($sformatf("drive_valid at edge %0d under rst_rf_n", edge_index));

        // piezo
        if (piezo_pointer < piezo_count && int'(piezo_expected[piezo_pointer][51:20]) < edge_index) begin
            fail($sformatf("piezo.hex line %0d is out of edge order", piezo_pointer + 2));
        end
        expect_piezo = piezo_pointer < piezo_count && int'(piezo_expected[piezo_pointer][51:20]) == edge_index;
        if (expect_piezo) begin
            logic [51:0] beat;
            beat = piezo_expected[piezo_pointer];
            assert (piezo_valid && piezo_cavity == beat[18:16] && piezo_value == beat[15:0])
            else fail($sformatf("piezo beat at edge %0d: expected cavity %0d value %h, seen valid %0b cavity %0d value %h",
                                edge_index, beat[18:16], beat[15:0], piezo_valid, piezo_cavity, piezo_value));
            piezo_pointer = piezo_pointer + 1;
        end else begin
            assert (!piezo_valid && piezo_cavity == 3'd0 && piezo_value == 16'd0)
            else fail($sformatf("piezo at edge %0d: expected no beat and zeros, seen valid %0b cavity %0d value %h",
                                edge_index, piezo_valid, piezo_cavity, piezo_value));
        end
        assert (!in_reset || !piezo_valid)
        else fail($sformatf("piezo_valid at edge %0d under rst_rf_n", edge_index));
    endtask

    task automatic measure_figures(int edge_index);
        // samples per cycle over the longest pulse, five edges late at the drive port
        if (pulse_length > 0 && edge_index >= pulse_first_line + 5 && edge_index < pulse_first_line + pulse_length + 5
            && drive_valid) begin
            pulse_beats = pulse_beats + 1;
        end

        // trip latency from the quench sample on the pins
        if (test_name == "quench" && quench_found && trip_latency < 0 && edge_index > quench_line + 1) begin
            if (trip[quench_cavity] && !previous_trip[quench_cavity]) begin
                trip_latency = edge_index - quench_line;
            end else if (trip[quench_cavity]) begin
                fail($sformatf("trip[%0d] already set when the quench sample of line %0d arrived", quench_cavity,
                               quench_line));
            end else if (edge_index > quench_line + LATENCY_WINDOW) begin
                fail($sformatf("trip[%0d] did not rise within %0d edges of the quench sample of line %0d",
                               quench_cavity, LATENCY_WINDOW, quench_line));
            end
        end
        previous_trip = trip;
    endtask

    // RESET PINS
    // A reset pin may fall between two edges, so the synchroniser copies and the record bookkeeping
    // follow the pin itself.
    always @(negedge rst_rf_n) begin
        if (run_started && rf_edge >= 0 && !step_active) begin
            rf_sync_first     = 1'b0;
            rf_sync_second    = 1'b0;
            held_beat_pending = diag_tvalid && rst_diag_n;
            held_beat         = diag_tdata;
            held_beats_tested = held_beats_tested + int'(held_beat_pending);
            rf_assert_count   = diag_cycle;
            rf_assert_line    = rf_edge;
            rf_assertions     = rf_assertions + 1;
        end
    end

    always @(negedge rst_diag_n) begin
        if (run_started && rf_edge >= 0 && !step_active) begin
            diag_sync_first   = 1'b0;
            diag_sync_second  = 1'b0;
            held_beat_pending = 1'b0;
            diag_assert_count = diag_cycle;
            diag_assert_line  = rf_edge;
            diag_assertions   = diag_assertions + 1;
        end
    end

    // Moves a pin change that would meet a clk_diag edge, where the simulator's order of events
    // would decide what the synchroniser takes.
    function automatic real clear_of_diag_edges(real delay);
        real at;
        real phase;
        for (int attempt = 0; attempt < 4; attempt++) begin
            at    = $realtime + delay;
            phase = at - DIAG_OFFSET_NS - 2.0 * DIAG_HALF_NS * $floor((at - DIAG_OFFSET_NS) / (2.0 * DIAG_HALF_NS));
            if (phase > TIE_GUARD_NS && phase < 2.0 * DIAG_HALF_NS - TIE_GUARD_NS) break;
            delay = delay + 1.5 * TIE_GUARD_NS;
        end
        return delay;
    endfunction

    task automatic apply_pins(logic [113:0] word);
        real delay;
        delay = real'(word[113:106]) / 10.0 - APPLY_DELAY_NS;
        if (delay < 0.1) delay = 0.1;
        delay = clear_of_diag_edges(delay);
        #(delay);
        if (word[105:104] != 2'b00) begin
            if (clear_of_diag_edges(SHORT_PULSE_NS) != SHORT_PULSE_NS) #(1.5 * TIE_GUARD_NS);
            if (word[104]) rst_rf_n = 1'b0;
            if (word[105]) rst_diag_n = 1'b0;
            #(SHORT_PULSE_NS);
        end
        rst_rf_n   = word[103];
        rst_diag_n = word[102];
    endtask

    task automatic apply_word(logic [113:0] word);
        if (word[113:104] == 10'd0) begin
            rst_rf_n   = word[103];
            rst_diag_n = word[102];
        end else begin
            fork
                apply_pins(word);
            join_none
        end
        link_valid     = word[101];
        link_pulse     = word[100];
        link_cavity    = word[98:96];
        link_probe_i   = word[95:80];
        link_probe_q   = word[79:64];
        link_forward_i = word[63:48];
        link_forward_q = word[47:32];
        link_error_i   = word[31:16];
        link_error_q   = word[15:0];
    endtask

    // MAIN SEQUENCE
    initial begin
        logic [113:0] idle_word;
        bit           in_reset;
        int           last_edge;

        case_loaded       = 1'b0;
        random_ready      = 1'b0;
        rf_edge           = -1;
        draining          = 1'b0;
        drive_pointer     = 0;
        piezo_pointer     = 0;
        trip_pointer      = 0;
        trip_value        = 8'hff;
        previous_trip     = 8'hff;
        pulse_beats       = 0;
        trip_latency      = -1;
        held_beat_pending = 1'b0;
        rf_assert_count   = NO_ASSERTION;
        diag_assert_count = NO_ASSERTION;
        rf_assert_line    = -1;
        diag_assert_line  = -1;
        rf_assertions     = 0;
        diag_assertions   = 0;
        held_beats_tested = 0;
        stale_loads_seen  = 0;
        scan_en           = 1'b0;
        test_mode         = 1'b0;
        step_active       = 1'b0;
        scan_in           = 16'd0;

        run_started       = 1'b0;
        rf_sync_first     = 1'b0;
        rf_sync_second    = 1'b0;
        diag_sync_first   = 1'b0;
        diag_sync_second  = 1'b0;
        apply_word({2'b11, 102'd0});

        select_run();
        load_case();
        scan_stimulus();
        index_records();
        case_loaded = 1'b1;

        // A reset that is low from time 0 gives the asynchronous resets no edge, and flops behind
        // closed clock gates would keep their random start. Both pins are therefore high until the
        // synchronisers of both domains read 1, and fall before the first counted edge.
        repeat (PRESET_EDGES) @(posedge clk_rf);
        #(APPLY_DELAY_NS);
        apply_word(114'd0);
        run_started = 1'b1;

        last_edge = stimulus_count;
        if (drive_count > 0 && int'(drive_expected[drive_count - 1][67:36]) > last_edge) begin
            last_edge = int'(drive_expected[drive_count - 1][67:36]);
        end
        if (piezo_count > 0 && int'(piezo_expected[piezo_count - 1][51:20]) > last_edge) begin
            last_edge = int'(piezo_expected[piezo_count - 1][51:20]);
        end
        if (trip_count > 0 && int'(trip_expected[trip_count - 1][39:8]) > last_edge) begin
            last_edge = int'(trip_expected[trip_count - 1][39:8]);
        end
        if (last_edge > stimulus_count + LATE_EDGES) begin
            fail($sformatf("expected outputs reach edge %0d, past the %0d stimulus lines", last_edge, stimulus_count));
        end
        compare_end = last_edge + TAIL_EDGES;
        idle_word   = {stimulus[stimulus_count - 1][103:102], 1'b0, stimulus[stimulus_count - 1][100], 100'd0};

        forever begin
            @(posedge clk_rf);
            rf_edge = rf_edge + 1;
            in_reset = !rst_rf_n || !rf_sync_second;
            rf_sync_second = rf_sync_first & rst_rf_n;
            rf_sync_first  = rst_rf_n;

            #(APPLY_DELAY_NS);
            if (rf_edge < stimulus_count) begin
                apply_word(stimulus[rf_edge]);
            end else begin
                apply_word(idle_word);
            end
            if (!rst_rf_n) begin
                rf_sync_first  = 1'b0;
                rf_sync_second = 1'b0;
            end
            if (!rst_diag_n) begin
                diag_sync_first  = 1'b0;
                diag_sync_second = 1'b0;
            end

            // A reset pin that falls within the cycle acts at once, so outputs are judged just
            // before the next edge, after every pin change of this cycle.
            #(period_ns - APPLY_DELAY_NS - CHECK_LEAD_NS);
            check_beats(rf_edge, in_reset || !rst_rf_n);
            measure_figures(rf_edge);

            if (rf_edge >= compare_end) begin
                draining = 1'b1;
                if (diag_idle_beats >= DRAIN_IDLE_BEATS) break;
            end
        end

        finish_run();
    end

    // DIAGNOSTICS MONITOR
    function automatic logic [63:0] expected_record(int kind, int position);
        logic [63:0] record;
        record     = diag_expected[kind_index[kind][position]];
        record[63] = 1'b0;
        return record;
    endfunction

    function automatic bit is_optional(int kind, int position);
        return diag_expected[kind_index[kind][position]][63];
    endfunction

    function automatic bit records_match(logic [63:0] expected, logic [63:0] seen);
        if (!strict_diag && is_drop_count_read(expected)) return expected[63:32] == seen[63:32];
        return expected == seen;
    endfunction

    task automatic report_strict_mismatch(int kind, int position, logic [63:0] seen);
        for (int later = position + 1; later < kind_size[kind]; later++) begin
            if (records_match(expected_record(kind, later), seen)) begin
                fail($sformatf("diag records %0d to %0d of kind %0d never came (record %0d came at edge %0d), with diag_tready high",
                               position, later - 1, kind, later, rf_edge));
            end
        end
        fail($sformatf("diag record %0d of kind %0d at edge %0d: expected %h, seen %h", position, kind, rf_edge,
                       expected_record(kind, position), seen));
    endtask

    // Every beat must be a record that was offered, whole, and never one that rst_diag held or that a
    // reset emptied from the FIFO.
    task automatic receive_record(logic [63:0] seen);
        int kind;
        int position;
        int first;
        int index;
        int written;

        kind = int'(seen[63:60]);
        records_received = records_received + 1;
        if (held_beat_pending && seen != held_beat) begin
            fail($sformatf("beat %h on the port when rst_rf_n fell was replaced by %h at edge %0d", held_beat,
                           seen, rf_edge));
        end
        if (trace) $display("record %h at edge %0d", seen, rf_edge);
        if (kind < 1 || kind > 4) fail($sformatf("diag record %h of kind %0d at edge %0d", seen, kind, rf_edge));

        // Records of equal content are told apart by what could still come out: the first match
        // that a reset has not held or emptied.
        position = -1;
        first    = -1;
        for (int i = kind_pointer[kind]; i < kind_size[kind]; i++) begin
            if (records_match(expected_record(kind, i), seen)) begin
                index = kind_index[kind][i];
                if (first < 0) first = i;
                if (strict_diag || (!diag_info[index][33] && int'(diag_info[index][31:0]) > beat_min_edge)) begin
                    position = i;
                    break;
                end
            end else if (strict_diag && !is_optional(kind, i)) begin
                report_strict_mismatch(kind, i, seen);
            end
        end
        if (position < 0) position = first;
        if (position < 0) begin
            fail($sformatf("diag record %h of kind %0d at edge %0d matches none of the %0d expected after %0d",
                           seen, kind, rf_edge, kind_size[kind] - kind_pointer[kind], kind_pointer[kind]));
        end
        index                = kind_index[kind][position];
        written              = int'(diag_info[index][31:0]);
        record_received[index] = 1'b1;
        record_edge[index]   = rf_edge;
        kind_pointer[kind]   = position + 1;
        if (diag_info[index][33]) begin
            fail($sformatf("record %h, offered at edge %0d while rst_diag held the FIFO, came out at edge %0d",
                           seen, written, rf_edge));
        end
        if (written <= beat_min_edge) begin
            fail($sformatf("record %h, written at edge %0d, came out of a FIFO that a reset had emptied after edge %0d",
                           seen, written, beat_min_edge));
        end
        if (held_beat_pending) begin
            held_beat_pending = 1'b0;
        end else if (rf_assert_count != NO_ASSERTION && written <= rf_assert_line) begin
            stale_loads_seen = stale_loads_seen + 1;
        end

        // events
        if (kind == 3) begin
            if (seen[55]) begin
                pulse_end_timestamp = seen[31:0];
                pulse_end_seen      = 1'b1;
            end
            if (seen[56] && !seen[55]) pulse_end_seen = 1'b0;
            if (seen[54] && pulse_end_seen && update_cycles < 0) begin
                update_cycles = int'(seen[31:0] - pulse_end_timestamp) + 1;
            end
        end

        // read-backs
        if (kind == 4) begin
            readback_key.push_back({seen[59:44], seen[43:40]});
            readback_edge.push_back(rf_edge);
            if (position == last_drop_position) begin
                last_drop_received = 1'b1;
                last_drop_value    = seen[15:0];
            end
            if (is_drop_count_read(seen)) begin
                drop_read_index.push_back(index);
                drop_read_value.push_back(seen[15:0]);
            end
        end
    endtask

    function automatic bit next_ready();
        int duty [8] = '{0, 1, 16, 4, 28, 0, 32, 8};   // out of 32, one per phase
        if (!random_ready || draining) return 1'b1;
        foreach (quiet_first[i]) begin
            if (rf_edge >= quiet_first[i] && rf_edge <= quiet_last[i]) return 1'b1;
        end
        foreach (stall_first[i]) begin
            if (rf_edge >= stall_first[i] && rf_edge <= stall_last[i]) return 1'b0;
        end
        if (rf_edge >= calm_first) return ($urandom % 32) < 24;
        return ($urandom % 32) < duty[(diag_cycle / READY_PHASE) % 8];
    endfunction

    // The limit that a newly loaded beat must pass: after the third clk_diag edge from an rst_rf_n
    // fall the FIFO is empty of older records, and after an rst_diag_n fall it takes only records
    // written once the clk_diag request has reached clk_rf.
    function automatic int load_limit(int load_cycle);
        int limit;
        limit = -1;
        if (rf_assert_count != NO_ASSERTION && load_cycle >= rf_assert_count + STALE_LOADS) limit = rf_assert_line;
        if (diag_assert_count != NO_ASSERTION && load_cycle >= diag_assert_count && diag_assert_line + 3 > limit) begin
            limit = diag_assert_line + 3;
        end
        return limit;
    endfunction

    always @(diag_tvalid) begin
        if (run_started && $isunknown(diag_tvalid)) fail($sformatf("diag_tvalid is %b near edge %0d", diag_tvalid, rf_edge));
    end

    initial begin
        logic        sampled_valid;
        logic        sampled_ready;
        logic        sampled_last;
        logic [63:0] sampled_data;
        logic        previous_valid;
        logic        previous_ready;
        logic [63:0] previous_data;
        bit          reset_before;
        bit          previous_reset;

        diag_tready         = 1'b0;
        diag_cycle          = 0;
        diag_idle_beats     = 0;
        records_received    = 0;
        beat_min_edge       = -1;
        last_drop_received  = 1'b0;
        last_drop_value     = 16'd0;
        pulse_end_seen      = 1'b0;
        pulse_end_timestamp = 32'd0;
        update_cycles       = -1;
        previous_valid      = 1'b0;
        previous_ready      = 1'b0;
        previous_data       = 64'd0;
        previous_reset      = 1'b1;
        foreach (kind_pointer[kind]) kind_pointer[kind] = 0;
        wait (run_started);
        diag_tready = !random_ready;

        forever begin
            @(posedge clk_diag);
            sampled_valid = diag_tvalid;
            sampled_ready = diag_tready;
            sampled_last  = diag_tlast;
            sampled_data  = diag_tdata;
            reset_before  = !rst_diag_n || (!test_mode && !diag_sync_second);
            diag_sync_second = diag_sync_first & rst_diag_n;
            diag_sync_first  = rst_diag_n;

            // The port is judged from the second clk_diag edge after the reset pins fall.
            if (diag_cycle > 0) begin
                // AXI4-STREAM RULES
                assert (!$isunknown(sampled_valid))
                else fail($sformatf("diag_tvalid is %b near edge %0d", sampled_valid, rf_edge));
                assert (!reset_before || !sampled_valid)
                else fail($sformatf("diag_tvalid high under rst_diag_n near edge %0d", rf_edge));
                assert (!sampled_valid || sampled_last)
                else fail($sformatf("diag_tlast low on a beat near edge %0d", rf_edge));
                if (previous_valid && !previous_ready && !reset_before && !previous_reset) begin
                    assert (sampled_valid)
                    else fail($sformatf("diag_tvalid dropped without a transfer near edge %0d", rf_edge));
                    assert (sampled_data == previous_data)
                    else fail($sformatf("diag_tdata changed from %h to %h while stalled near edge %0d",
                                        previous_data, sampled_data, rf_edge));
                end

                // a beat that was not on the port before the last edge was loaded at that edge
                if (sampled_valid && (!previous_valid || previous_ready || previous_reset)) begin
                    beat_min_edge = load_limit(diag_cycle - 1);
                end
                if (sampled_valid && sampled_ready) begin
                    if (step_active) step_records.push_back(sampled_data);
                    else receive_record(sampled_data);
                end
                diag_idle_beats = sampled_valid ? 0 : diag_idle_beats + 1;
            end
            previous_valid = sampled_valid;
            previous_ready = sampled_ready;
            previous_data  = sampled_data;
            previous_reset = reset_before;
            diag_cycle     = diag_cycle + 1;

            #(APPLY_DELAY_NS);
            diag_tready = next_ready();
        end
    end

    // TEST MODE
    // With test_mode high and scan_en low the design runs as in functional mode, but each reset pin
    // reaches its flops directly. A word in the first cycle after rst_rf_n rises is therefore taken
    // in test mode and dropped in functional mode, which the trips show.
    function automatic logic [113:0] config_word(logic [3:0] command, logic [15:0] address, logic [31:0] data);
        return {2'b11, 2'b00, 4'd0, 12'd0, command, address, data[15:0], data[31:16], 32'd0};
    endfunction

    task automatic next_cycles(int count);
        repeat (count) @(posedge clk_rf);
        #(APPLY_DELAY_NS);
    endtask

    task automatic step_read(logic [15:0] address, logic [31:0] data, string situation);
        logic [63:0] expected;
        expected = {4'd4, address, 4'd2, 8'd0, data};
        step_records.delete();
        apply_word(config_word(4'd2, address, 32'd0));
        next_cycles(1);
        apply_word({2'b11, 102'd0});
        for (int wait_cycle = 0; wait_cycle < LATENCY_WINDOW && step_records.size() == 0; wait_cycle++) begin
            next_cycles(1);
        end
        if (step_records.size() != 1 || step_records[0] != expected) begin
            fail($sformatf("%s: read of 0x%h gave %0d records (first %h), expected one %h", situation, address,
                           step_records.size(), step_records.size() > 0 ? step_records[0] : 64'd0, expected));
        end
    endtask

    task automatic release_with_trip_clear(logic [7:0] expected_trip, string situation);
        rst_rf_n = 1'b0;
        @(negedge clk_rf);
        if (trip !== 8'hff || drive_valid !== 1'b0 || piezo_valid !== 1'b0 || dac_out_valid !== 1'b0) begin
            fail($sformatf("%s: under rst_rf_n trip %h, drive_valid %b, piezo_valid %b, dac_out_valid %b", situation,
                           trip, drive_valid, piezo_valid, dac_out_valid));
        end
        next_cycles(4);
        apply_word(config_word(4'd1, 16'h0002, 32'h0000_00ff));
        next_cycles(1);
        apply_word({2'b11, 102'd0});
        next_cycles(8);
        if (trip !== expected_trip) begin
            fail($sformatf("%s: TRIP_CLEAR in the first cycle after rst_rf_n rose left trip %h, expected %h", situation,
                           trip, expected_trip));
        end
    endtask

    task automatic test_mode_step();
        step_active = 1'b1;
        next_cycles(1);
        test_mode = 1'b1;
        next_cycles(4);
        step_read(16'h0003, 32'h0000_0070, "test mode, resets high");
        release_with_trip_clear(8'h00, "test mode");
        step_read(16'h0003, 32'h0000_0070, "test mode, after rst_rf_n");

        test_mode = 1'b0;
        next_cycles(4);
        release_with_trip_clear(8'hff, "functional mode");
        step_read(16'h0003, 32'h0000_0070, "functional mode, after rst_rf_n");
        step_active = 1'b0;
        $display("test mode: resets reach the flops directly, records pass the FIFO");
    endtask

    // DIRECTED STEPS
    // These follow a case, with the stream drained and diag_tready high, and judge the records of
    // the step alone.
    int           step_edge;                  // clk_rf edges since time 0
    realtime      rf_edge_time [int];         // by step_edge, while a step runs
    realtime      diag_edge_time [$];

    initial step_edge = 0;

    always @(posedge clk_rf) begin
        step_edge = step_edge + 1;
        if (step_active) rf_edge_time[step_edge] = $realtime;
    end

    always @(posedge clk_diag) begin
        if (step_active) diag_edge_time.push_back($realtime);
    end

    function automatic logic [63:0] read_back(logic [3:0] command, logic [15:0] address, logic [31:0] data);
        return {4'd4, address, command, 8'd0, data};
    endfunction

    function automatic logic [113:0] idle_step_word();
        return {2'b11, 102'd0};
    endfunction

    task automatic expect_step_records(logic [63:0] expected [$], string situation);
        next_cycles(LATENCY_WINDOW);
        if (step_records.size() != expected.size()) begin
            fail($sformatf("%s: %0d records, expected %0d (first seen %h, first expected %h)", situation,
                           step_records.size(), expected.size(), step_records.size() > 0 ? step_records[0] : 64'd0,
                           expected.size() > 0 ? expected[0] : 64'd0));
        end
        foreach (expected[i]) begin
            if (step_records[i] != expected[i]) begin
                fail($sformatf("%s: record %0d is %h, expected %h", situation, i, step_records[i], expected[i]));
            end
        end
        step_records.delete();
    endtask

    // A register read in the first accepted cycle after rst_rf_n. Its read-back is made while the
    // clk_rf request still holds FIFO writes, and must come out once the request ends.
    task automatic release_read_step();
        logic [63:0] expected [$];

        step_active = 1'b1;
        next_cycles(4);
        step_records.delete();
        rst_rf_n = 1'b0;
        next_cycles(4);
        apply_word(idle_step_word());
        next_cycles(2);
        apply_word(config_word(4'd2, 16'h0003, 32'd0));
        next_cycles(1);
        apply_word(idle_step_word());
        expected.push_back(read_back(4'd2, 16'h0003, 32'h0000_0070));
        expect_step_records(expected, "read in the first accepted cycle after rst_rf_n");
        step_active = 1'b0;
        $display("release read: the read taken by the third edge after rst_rf_n rose was answered");
    endtask

    // A table read and a register read whose records fall in one cycle: the table read's record is
    // kept, and the register read's is dropped and counted.
    task automatic read_back_collision_step();
        logic [15:0] table_address;
        logic [31:0] table_data;
        logic [31:0] id_value;
        logic [63:0] expected [$];
        logic [63:0] status;

        table_address = 16'h0805;    // drive, cavity 2, bin 5
        table_data    = 32'h5a3c_0f96;
        id_value      = {24'hcaff10, 8'(estimator_width)};

        step_active = 1'b1;
        next_cycles(4);
        step_records.delete();
        apply_word(config_word(4'd2, 16'h0001, 32'd0));
        next_cycles(1);
        apply_word(idle_step_word());
        next_cycles(LATENCY_WINDOW);
        if (step_records.size() != 1) fail("read of STATUS before the read-back collision gave no single record");
        status = step_records[0];
        if (status[17]) fail("an update still runs at the read-back collision step, so its table accesses would be refused");
        step_records.delete();

        apply_word(config_word(4'd3, table_address, table_data));
        next_cycles(1);
        apply_word(config_word(4'd1, 16'h0005, 32'd0));
        next_cycles(1);
        apply_word(idle_step_word());
        next_cycles(12);

        // a cycle apart, both records come, the register read's first
        apply_word(config_word(4'd4, table_address, 32'd0));
        next_cycles(1);
        apply_word(config_word(4'd2, 16'h0000, 32'd0));
        next_cycles(1);
        apply_word(idle_step_word());
        expected.push_back(read_back(4'd2, 16'h0000, id_value));
        expected.push_back(read_back(4'd4, table_address, table_data));
        expect_step_records(expected, "table read and register read one cycle apart");

        // in one cycle, only the table read's record comes
        apply_word(config_word(4'd4, table_address, 32'd0));
        next_cycles(1);
        apply_word(idle_step_word());
        next_cycles(1);
        apply_word(config_word(4'd2, 16'h0000, 32'd0));
        next_cycles(1);
        apply_word(idle_step_word());
        expected.delete();
        expected.push_back(read_back(4'd4, table_address, table_data));
        expect_step_records(expected, "table read and register read answered in one cycle");

        step_read(16'h0005, 32'd1, "DROP_COUNT after two read-backs in one cycle");
        step_active = 1'b0;
        $display("read-back collision: the table read's record was kept, the register read's dropped and counted");
    endtask

    // rst_diag_n alone, with a TIMESTAMP read in every cycle. The clk_diag request clears on the
    // sixteenth clk_diag edge after the release, which is the second edge after the pin rises, and
    // reaches clk_rf through two stages. The first record written after the hold is therefore the
    // one offered just after the second clk_rf edge that follows the eighteenth clk_diag edge, and
    // every record offered before it in the hold is dropped and counted.
    task automatic diag_release_step();
        localparam int READ_LAG = 2;     // a register read's record is offered two cycles after the word
        logic [63:0] reference;
        int          reference_edge;
        int          first_read;
        int          last_read;
        int          first_written;
        int          release_edge;
        realtime     rise_time;
        realtime     request_end;
        int          after_rise;
        logic [63:0] expected [$];
        logic [113:0] word;

        step_active = 1'b1;
        next_cycles(4);
        step_records.delete();

        // timestamp of a known word
        apply_word(config_word(4'd2, 16'h0008, 32'd0));
        reference_edge = step_edge + 1;
        next_cycles(1);
        apply_word(idle_step_word());
        next_cycles(LATENCY_WINDOW);
        if (step_records.size() != 1) fail("TIMESTAMP read before the rst_diag_n release step gave no single record");
        reference = step_records[0];
        step_records.delete();
        apply_word(config_word(4'd1, 16'h0005, 32'd0));
        next_cycles(1);
        apply_word(idle_step_word());
        next_cycles(8);

        // reset and reads
        diag_edge_time.delete();
        word      = idle_step_word();
        word[102] = 1'b0;
        apply_word(word);
        next_cycles(8);
        word       = config_word(4'd2, 16'h0008, 32'd0);
        word[102]  = 1'b0;
        first_read = step_edge + 1;
        for (int cycle = 0; cycle < 6; cycle++) begin
            apply_word(word);
            next_cycles(1);
        end
        apply_word(word);
        #(clear_of_diag_edges(4.0));
        rst_diag_n = 1'b1;
        rise_time  = $realtime;
        word[102]  = 1'b1;
        next_cycles(1);
        for (int cycle = 0; cycle < 40; cycle++) begin
            apply_word(word);
            next_cycles(1);
        end
        last_read = step_edge;
        apply_word(idle_step_word());
        next_cycles(LATENCY_WINDOW);

        // the eighteenth clk_diag edge after the rise, and the second clk_rf edge after it
        after_rise  = 0;
        request_end = 0.0;
        foreach (diag_edge_time[i]) begin
            if (diag_edge_time[i] > rise_time) after_rise = after_rise + 1;
            if (after_rise == 18 && request_end == 0.0) request_end = diag_edge_time[i];
        end
        if (request_end == 0.0) fail("the rst_diag_n release step saw fewer than 18 clk_diag edges");
        release_edge = -1;
        foreach (rf_edge_time[edge_index]) begin
            if (release_edge < 0 && rf_edge_time[edge_index] > request_end) release_edge = edge_index + 1;
        end
        if (rf_edge_time[release_edge - 1] - request_end < TIE_GUARD_NS
            || request_end - rf_edge_time[release_edge - 2] < TIE_GUARD_NS) begin
            fail($sformatf("a clk_rf edge meets the end of the clk_diag request at %0.3f ns", request_end));
        end

        first_written = release_edge - READ_LAG;
        if (first_written <= first_read + 2 || first_written > last_read - 8) begin
            fail($sformatf("the rst_diag_n release step reads from edge %0d to %0d, which misses its release at edge %0d",
                           first_read, last_read, release_edge));
        end
        for (int edge_index = first_written; edge_index <= last_read; edge_index++) begin
            expected.push_back(read_back(4'd2, 16'h0008, reference[31:0] + 32'(edge_index - reference_edge)));
        end
        expect_step_records(expected, "TIMESTAMP reads across the end of the clk_diag request");
        step_read(16'h0005, 32'(first_written - first_read), "DROP_COUNT after the clk_diag request");
        step_active = 1'b0;
        $display("rst_diag_n release: writes resumed for the word taken at edge %0d, %0d reads held and counted",
                 first_written, first_written - first_read);
    endtask

    // DROP ACCOUNTING
    // A record that never came was dropped and counted, unless a reset may have emptied it from the
    // FIFO uncounted: one that fell after its write, before any later record of its kind came out.
    int next_out_edge [DIAG_DEPTH];

    function automatic int first_fall_after(int written);
        int found;
        found = NO_ASSERTION;
        foreach (rf_fall_lines[i]) begin
            if (rf_fall_lines[i] >= written && rf_fall_lines[i] < found) found = rf_fall_lines[i];
        end
        foreach (diag_fall_lines[i]) begin
            if (diag_fall_lines[i] >= written && diag_fall_lines[i] < found) found = diag_fall_lines[i];
        end
        return found;
    endfunction

    task automatic check_drop_count(int read_index, logic [15:0] value);
        int read_line;
        int clear_line;
        int must;
        int maybe;
        int written;
        int fall;
        int taken;
        int flushed [int];

        read_line = -1;
        foreach (drop_read_lines[i]) begin
            if (drop_read_lines[i] + 4 <= int'(diag_info[read_index][31:0])) read_line = drop_read_lines[i];
        end
        if (read_line < 0) fail($sformatf("DROP_COUNT read-back %0d has no read before it", read_index));
        clear_line = 0;
        foreach (count_clear_lines[i]) begin
            if (count_clear_lines[i] < read_line && count_clear_lines[i] > clear_line) clear_line = count_clear_lines[i];
        end

        must  = 0;
        maybe = 0;
        for (int i = 0; i < diag_count; i++) begin
            written = int'(diag_info[i][31:0]);
            if (record_received[i] || written <= clear_line - COUNT_MARGIN || written > read_line + COUNT_MARGIN) continue;
            if (written <= clear_line + COUNT_MARGIN || written > read_line - COUNT_MARGIN || diag_info[i][32]) begin
                maybe = maybe + 1;
            end else if (diag_info[i][33]) begin
                must = must + 1;
            end else begin
                fall = first_fall_after(written);
                if (fall != NO_ASSERTION && next_out_edge[i] > fall) begin
                    flushed[fall] = flushed.exists(fall) ? flushed[fall] + 1 : 1;
                end else begin
                    must = must + 1;
                end
            end
        end
        foreach (flushed[line]) begin
            taken = (flushed[line] < FLUSH_LIMIT) ? flushed[line] : FLUSH_LIMIT;
            maybe = maybe + taken;
            must  = must + flushed[line] - taken;
        end
        if (int'(value) < must || int'(value) > must + maybe) begin
            fail($sformatf("DROP_COUNT read at line %0d gives %0d, but %0d records since line %0d were dropped and %0d more may have been",
                           read_line, value, must, clear_line, maybe));
        end
        $display("diag: DROP_COUNT read at line %0d gives %0d, with %0d records dropped since line %0d and %0d more possible",
                 read_line, value, must, clear_line, maybe);
    endtask

    // END OF RUN
    task automatic finish_run();
        int missing;
        int later;
        bit found;

        if (drive_pointer != drive_count) fail($sformatf("%0d drive beats never came", drive_count - drive_pointer));
        if (piezo_pointer != piezo_count) fail($sformatf("%0d piezo beats never came", piezo_count - piezo_pointer));
        if (trip_pointer != trip_count) fail($sformatf("%0d trip changes never came", trip_count - trip_pointer));

        missing = 0;
        for (int kind = 1; kind < 5; kind++) begin
            later = NO_ASSERTION;
            for (int i = kind_size[kind] - 1; i >= 0; i--) begin
                next_out_edge[kind_index[kind][i]] = later;
                if (record_received[kind_index[kind][i]]) begin
                    later = record_edge[kind_index[kind][i]];
                end else if (!is_optional(kind, i)) begin
                    missing = missing + 1;
                    if (strict_diag) begin
                        fail($sformatf("diag record %0d of kind %0d never came: expected %h", i, kind,
                                       expected_record(kind, i)));
                    end
                end
            end
        end

        // drop accounting
        if (!strict_diag) begin
            if (last_drop_position < 0) fail("case reads DROP_COUNT nowhere, so drops cannot be checked");
            if (!last_drop_received) fail("the last DROP_COUNT read-back never came");
            foreach (drop_read_index[i]) check_drop_count(drop_read_index[i], drop_read_value[i]);
            if (test_name == "diag_backpressure" && missing == 0) begin
                fail("no record was dropped, so the drop count was not exercised");
            end
            $display("diag: %0d records received, %0d missing; %0d rst_rf_n and %0d rst_diag_n falls, %0d with a beat waiting on the port, %0d older records out after an rst_rf_n fall",
                     records_received, missing, rf_assertions, diag_assertions, held_beats_tested, stale_loads_seen);
        end
        if (test_name == "reset_crossing" && held_beats_tested == 0) begin
            fail("no rst_rf_n fall found a beat waiting on the port, so its hold was not exercised");
        end

        // accesses after resets
        foreach (access_line[i]) begin
            found = 1'b0;
            foreach (readback_key[j]) begin
                if (readback_key[j] == access_key[i] && readback_edge[j] > access_line[i]) found = 1'b1;
            end
            if (!found) begin
                fail($sformatf("read at line %0d, right after a reset, gave no read-back record", access_line[i]));
            end
        end

        // figures
        $display("FIGURE cycles %0d", stimulus_count);
        if (test_name == "workload") begin
            if (update_cycles < 0) fail("workload shows no pulse end followed by update done");
            $display("FIGURE samples_per_cycle %0.4f", real'(pulse_beats) / real'(pulse_length));
            $display("FIGURE update_cycles %0d", update_cycles);
        end
        if (test_name == "quench") begin
            if (trip_latency < 0) fail("quench run shows no trip from an over-limit sample");
            $display("FIGURE trip_latency_cycles %0d", trip_latency);
        end
        if (test_name == "through_bus" && !all_bits_toggled) begin
            fail("some dac_out bit was never seen at both levels");
        end
        if (test_name == "through_bus") test_mode_step();
        if (test_name == "reset_rf") release_read_step();
        if (test_name == "tables") read_back_collision_step();
        if (test_name == "reset_diag") diag_release_step();

        $display("BENCH PASS");
        $finish;
    endtask

endmodule
