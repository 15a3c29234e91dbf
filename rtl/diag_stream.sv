// Diagnostics records, their queues and the crossing to clk_diag.
module diag_stream (
    input  logic              clk,
    input  logic              rst_n,             // rst_rf in clk_rf
    input  logic              clk_diag,
    input  logic              rst_diag_n,        // rst_diag in clk_diag
    input  logic              test_enable,

    input  logic              diag_bin_on,
    input  logic              diag_event_on,
    input  logic [31:0]       timestamp,

    // events, in their own cycle
    input  logic              pulse_start,
    input  logic              pulse_end,
    input  logic              overrun,
    input  logic              update_done,
    input  logic              trip_event,
    input  logic [2:0]        trip_event_cavity,
    input  logic [7:0]        trip_event_mask,

    // estimate stage, loaded at edge 16
    input  logic              estimate_valid,
    input  logic              estimate_selected,
    input  logic [2:0]        estimate_cavity,
    input  logic [7:0]        estimate_bin,
    input  logic              estimate_derivative_valid,
    input  logic              estimate_power_ok,
    input  logic [15:0]       estimate_bandwidth,
    input  logic [15:0]       estimate_detuning,
    input  logic [15:0]       estimate_power,

    // register read-back, one cycle after the word
    input  logic              read_valid,
    input  logic [15:0]       read_address,
    input  logic [31:0]       read_data,

    // table reads: the word, and the port 1 read data three cycles later
    input  logic              table_read,
    input  logic [15:0]       config_address,
    input  logic [31:0]       drive_data_0,
    input  logic [31:0]       drive_data_1,
    input  logic [31:0]       piezo_data,
    input  logic [31:0]       det_bw_data_0,
    input  logic [31:0]       det_bw_data_1,
    input  logic [31:0]       error_data_0,
    input  logic [31:0]       error_data_1,

    // bin averages
    input  logic              bank_move,
    input  logic [6:0]        bank_bin,
    input  logic [7:0][10:0]  bank_count,
    input  logic [7:0][15:0]  bank_detuning,
    input  logic [7:0][15:0]  bank_bandwidth,

    output logic [3:0]        drop_increment,

    output logic [63:0]       diag_tdata,
    output logic              diag_tvalid,
    output logic              diag_tlast,
    input  logic              diag_tready
);

    localparam logic [3:0] KIND_SAMPLE    = 4'd1;
    localparam logic [3:0] KIND_BIN       = 4'd2;
    localparam logic [3:0] KIND_EVENT     = 4'd3;
    localparam logic [3:0] KIND_READ_BACK = 4'd4;
    localparam logic [2:0] SAMPLE_DEPTH    = 3'd4;
    localparam logic [3:0] READ_BACK_DEPTH = 4'd12;

    logic              fifo_full;
    logic              fifo_held;
    logic              offer;
    logic              fifo_write;
    logic [63:0]       fifo_data;

    logic              event_make;
    logic [47:0]       event_new;
    logic [3:0][47:0]  event_queue;
    logic [1:0]        event_head;
    logic [1:0]        event_tail;
    logic [2:0]        event_count;
    logic              event_pending;
    logic              event_take;
    logic              event_push;
    logic              event_drop;
    logic [47:0]       event_entry;

    logic              sample_make;
    logic [59:0]       sample_new;
    logic [63:0]       sample_record;
    logic [2:0]        sample_count;
    logic [1:0]        sample_head;
    logic [1:0]        sample_tail;
    logic              sample_waiting;
    logic              sample_room;
    logic              sample_push;
    logic              sample_take;
    logic              sample_drop;
    logic [3:0][59:0]  sample_entry;

    logic [2:0]        table_pending;
    logic [15:0]       table_address [3];
    logic [2:0]        table_kind;
    logic              table_upper;
    logic [31:0]       table_word;
    logic              read_back_make;
    logic [48:0]       read_back_new;
    logic [63:0]       read_back_record;
    logic [3:0]        read_back_count;
    logic [3:0]        read_back_head;
    logic [3:0]        read_back_tail;
    logic              read_back_waiting;
    logic              read_back_room;
    logic              read_back_push;
    logic              read_back_take;
    logic [1:0]        read_back_drop;
    logic              read_back_collision;
    logic [11:0][48:0] read_back_entry;
    logic [48:0]       read_back_head_entry;

    logic [3:0]        bin_next;
    logic              bin_pending;
    logic              bin_take;
    logic [3:0]        bin_after_take;
    logic [3:0]        bin_drop;
    logic [2:0]        bin_cavity;
    logic [63:0]       bin_record;

    // EVENT RECORDS
    assign event_make = diag_event_on & (pulse_start | pulse_end | update_done | trip_event);
    assign event_new  = {trip_event ? trip_event_cavity : 3'd0, pulse_start, pulse_end, update_done, overrun, trip_event,
                         trip_event_mask, timestamp};

    assign event_pending = (event_count != 3'd0);
    assign event_push    = event_make & ((event_count != 3'd4) | event_take);
    assign event_drop    = event_make & ~event_push;
    assign event_entry   = event_queue[event_head];

    always_ff @(posedge clk) begin
        if (event_push) begin
            event_queue[event_tail] <= event_new;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_head  <= 2'd0;
            event_tail  <= 2'd0;
            event_count <= 3'd0;
        end else begin
            if (event_take) begin
                event_head <= event_head + 2'd1;
            end
            if (event_push) begin
                event_tail <= event_tail + 2'd1;
            end
            event_count <= event_count + {2'd0, event_push} - {2'd0, event_take};
        end
    end

    // PER-SAMPLE RECORDS (EDGE 17)
    // They wait in a 4-entry queue. A record made while the queue holds four and none leaves in
    // that cycle is dropped.
    assign sample_make    = estimate_valid & estimate_selected;
    assign sample_new     = {estimate_cavity, estimate_bin[7] ? 7'd127 : estimate_bin[6:0],
                             estimate_derivative_valid, estimate_power_ok,
                             estimate_detuning, estimate_bandwidth, estimate_power};
    assign sample_waiting = (sample_count != 3'd0);
    assign sample_room    = (sample_count != SAMPLE_DEPTH) | sample_take;
    assign sample_push    = sample_make & sample_room;
    assign sample_drop    = sample_make & ~sample_room;
    assign sample_record  = {KIND_SAMPLE, sample_entry[sample_head]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_head  <= 2'd0;
            sample_tail  <= 2'd0;
            sample_count <= 3'd0;
        end else begin
            if (sample_take) begin
                sample_head <= sample_head + 2'd1;
            end
            if (sample_push) begin
                sample_tail <= sample_tail + 2'd1;
            end
            sample_count <= sample_count + {2'd0, sample_push} - {2'd0, sample_take};
        end
    end

    for (genvar e = 0; e < 4; e++) begin : g_sample_entry
        logic        entry_clk;
        logic [59:0] word;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (sample_push & (sample_tail == 2'(e))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= sample_new;
        end

        assign sample_entry[e] = word;
    end

    // READ-BACK RECORDS
    // Register reads answer two cycles and table reads four cycles after the word. Where both
    // fall in one cycle, the table read (the older word) is kept and the register read dropped.
    // They wait in a 12-entry queue, and a record made while it holds twelve and none leaves in
    // that cycle is dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 3'd0;
        end else begin
            table_pending <= {table_pending[1:0], table_read};
        end
    end

    always_ff @(posedge clk) begin
        table_address[0] <= config_address;
        table_address[1] <= table_address[0];
        table_address[2] <= table_address[1];
    end

    assign table_kind  = table_address[2][15:13];
    assign table_upper = table_address[2][12];

    always_comb begin
        case (table_kind)
            3'd0:    table_word = table_upper ? drive_data_1 : drive_data_0;
            3'd1:    table_word = piezo_data;
            3'd2:    table_word = table_upper ? det_bw_data_1 : det_bw_data_0;
            default: table_word = table_upper ? error_data_1 : error_data_0;
        endcase
    end

    assign read_back_make      = table_pending[2] | read_valid;
    assign read_back_collision = table_pending[2] & read_valid;

    // Entry: address, table read (command 4, else 2), data.
    always_comb begin
        if (table_pending[2]) begin
            read_back_new = {table_address[2], 1'b1, table_word};
        end else begin
            read_back_new = {read_address, 1'b0, read_data};
        end
    end

    assign read_back_waiting    = (read_back_count != 4'd0);
    assign read_back_room       = (read_back_count != READ_BACK_DEPTH) | read_back_take;
    assign read_back_push       = read_back_make & read_back_room;
    assign read_back_drop       = {1'b0, read_back_collision} + {1'b0, read_back_make & ~read_back_room};
    assign read_back_head_entry = read_back_entry[read_back_head];
    assign read_back_record     = {KIND_READ_BACK, read_back_head_entry[48:33],
                                   read_back_head_entry[32] ? 4'd4 : 4'd2, 8'd0, read_back_head_entry[31:0]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_back_head  <= 4'd0;
            read_back_tail  <= 4'd0;
            read_back_count <= 4'd0;
        end else begin
            if (read_back_take) begin
                read_back_head <= (read_back_head == READ_BACK_DEPTH - 4'd1) ? 4'd0 : read_back_head + 4'd1;
            end
            if (read_back_push) begin
                read_back_tail <= (read_back_tail == READ_BACK_DEPTH - 4'd1) ? 4'd0 : read_back_tail + 4'd1;
            end
            read_back_count <= read_back_count + {3'd0, read_back_push} - {3'd0, read_back_take};
        end
    end

    for (genvar e = 0; e < 12; e++) begin : g_read_back_entry
        logic        entry_clk;
        logic [48:0] word;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (read_back_push & (read_back_tail == 4'(e))),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= read_back_new;
        end

        assign read_back_entry[e] = word;
    end

    // BIN RECORDS
    // A bank move drops whatever the old bank still had to offer.
    assign bin_pending    = ~bin_next[3];
    assign bin_cavity     = bin_next[2:0];
    assign bin_record     = {KIND_BIN, bin_cavity, bank_bin, 7'd0, bank_count[bin_cavity],
                             bank_detuning[bin_cavity], bank_bandwidth[bin_cavity]};
    assign bin_after_take = bin_next + {3'd0, bin_take};
    assign bin_drop       = bank_move ? 4'd8 - bin_after_take : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_next <= 4'd8;
        end else if (bank_move) begin
            bin_next <= diag_bin_on ? 4'd0 : 4'd8;
        end else begin
            bin_next <= bin_after_take;
        end
    end

    // ARBITER
    // One record per cycle in the order event, per-sample, read-back, bin. While rst_diag holds
    // the FIFO, offered records are taken and counted as dropped.
    assign offer          = ~fifo_full | fifo_held;
    assign event_take     = offer & event_pending;
    assign sample_take    = offer & ~event_pending & sample_waiting;
    assign read_back_take = offer & ~event_pending & ~sample_waiting & read_back_waiting;
    assign bin_take       = offer & ~event_pending & ~sample_waiting & ~read_back_waiting & bin_pending;
    assign fifo_write     = (event_take | sample_take | read_back_take | bin_take) & ~fifo_held;

    always_comb begin
        if (event_pending) begin
            fifo_data = {KIND_EVENT, event_entry[47:32], 12'd0, event_entry[31:0]};
        end else if (sample_waiting) begin
            fifo_data = sample_record;
        end else if (read_back_waiting) begin
            fifo_data = read_back_record;
        end else begin
            fifo_data = bin_record;
        end
    end

    // DROP COUNT
    always_comb begin
        drop_increment = bin_drop;
        drop_increment = drop_increment + {3'd0, event_drop};
        drop_increment = drop_increment + {3'd0, sample_drop};
        drop_increment = drop_increment + {2'd0, read_back_drop};
        drop_increment = drop_increment + {3'd0, fifo_held & (event_take | sample_take | read_back_take | bin_take)};
    end

    // FIFO AND OUTPUT
    diag_fifo u_fifo (
        .write_clk    (clk),
        .write_rst_n  (rst_n),
        .test_enable  (test_enable),
        .write_valid  (fifo_write),
        .write_data   (fifo_data),
        .full         (fifo_full),
        .held         (fifo_held),
        .read_clk     (clk_diag),
        .read_rst_n   (rst_diag_n),
        .tdata        (diag_tdata),
        .tvalid       (diag_tvalid),
        .tready       (diag_tready)
    );

    assign diag_tlast = 1'b1;

endmodule
