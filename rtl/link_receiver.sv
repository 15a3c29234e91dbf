// Envelope link registers, pulse and bin tracking, timestamp and configuration word decode.
module link_receiver (
    input  logic        clk,
    input  logic        rst_n,

    // link pins
    input  logic        link_valid,
    input  logic        link_pulse,
    input  logic [2:0]  link_cavity,
    input  logic [15:0] link_probe_i,
    input  logic [15:0] link_probe_q,
    input  logic [15:0] link_forward_i,
    input  logic [15:0] link_forward_q,
    input  logic [15:0] link_error_i,
    input  logic [15:0] link_error_q,

    input  logic        learning_busy,     // update running, from the cycle after its first word

    // sample in the link registers
    output logic        sample_valid,
    output logic [2:0]  sample_cavity,
    output logic [7:0]  sample_select,     // one-hot of sample_cavity
    output logic [15:0] probe_i,
    output logic [15:0] probe_q,
    output logic [15:0] forward_i,
    output logic [15:0] forward_q,
    output logic [15:0] error_i,
    output logic [15:0] error_q,

    // pulse state of the word in the link registers
    output logic        pulse_active,      // word belongs to a pulse seen from its start
    output logic        pulse_start,
    output logic        pulse_end,
    output logic [7:0]  bin,               // 0 to 127, 128 past the window or outside a pulse
    output logic        bin_first,         // first word of bins 0 to 127
    output logic        bin_last,          // last word of a complete bin
    output logic [7:0]  complete_bins,     // complete bins of the current or last pulse
    output logic [31:0] timestamp,
    output logic        update_running,

    // configuration words
    output logic        register_write,
    output logic        register_read,
    output logic        table_write,
    output logic        table_read,
    output logic [15:0] config_address,
    output logic [31:0] config_data,
    output logic        refused
);

    logic        word_present;            // a word has been taken since reset
    logic        word_pulse;              // link_pulse of the word, 1 after reset
    logic [9:0]  bin_cycle;               // pulse cycle within the bin
    logic        start_in;
    logic        continue_in;
    logic        bin_wrap;
    logic [7:0]  bin_next;
    logic [3:0]  command;
    logic        config_word;
    logic        accept_register;
    logic        accept_table_write;
    logic        accept_table_read;

    // LINK REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_present <= 1'b0;
            sample_valid <= 1'b0;
            word_pulse   <= 1'b1;
        end else begin
            word_present <= 1'b1;
            sample_valid <= link_valid;
            word_pulse   <= link_pulse;
        end
    end

    always_ff @(posedge clk) begin
        sample_cavity <= link_cavity;
        sample_select <= 8'd1 << link_cavity;
        probe_i       <= link_probe_i;
        probe_q       <= link_probe_q;
        forward_i     <= link_forward_i;
        forward_q     <= link_forward_q;
        error_i       <= link_error_i;
        error_q       <= link_error_q;
    end

    // PULSE START AND END
    // The previous word's pulse bit is the link register itself, which resets to 1.
    assign start_in    = link_pulse & ~word_pulse;
    assign continue_in = link_pulse & pulse_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_active <= 1'b0;
            pulse_start  <= 1'b0;
            pulse_end    <= 1'b0;
        end else begin
            pulse_active <= start_in | continue_in;
            pulse_start  <= start_in;
            pulse_end    <= ~link_pulse & pulse_active;
        end
    end

    // PULSE CYCLE AND BIN
    assign bin_wrap = (bin_cycle == 10'd1023) & ~bin[7];

    always_comb begin
        if (start_in) begin
            bin_next = 8'd0;
        end else if (continue_in) begin
            bin_next = bin + {7'd0, bin_wrap};
        end else begin
            bin_next = 8'd128;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_cycle <= 10'd0;
            bin       <= 8'd128;
            bin_first <= 1'b0;
        end else begin
            bin_cycle <= start_in ? 10'd0 : bin_cycle + 10'd1;
            bin       <= bin_next;
            bin_first <= (start_in | (continue_in & bin_wrap)) & ~bin_next[7];
        end
    end

    assign bin_last = pulse_active & bin_wrap;

    // COMPLETE BINS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete_bins <= 8'd0;
        end else if (pulse_start) begin
            complete_bins <= 8'd0;
        end else if (bin_last) begin
            complete_bins <= complete_bins + 8'd1;
        end
    end

    // TIMESTAMP
    // The counter holds at 0 until the first word is in the link registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timestamp <= 32'd0;
        end else begin
            timestamp <= timestamp + {31'd0, word_present};
        end
    end

    // CONFIGURATION DECODE
    assign command        = probe_i[3:0];
    assign config_address = probe_q;
    assign config_data    = {forward_q, forward_i};
    assign update_running = learning_busy | pulse_end;

    assign config_word        = word_present & ~sample_valid & (command != 4'd0);
    assign accept_register    = ~word_pulse;
    assign accept_table_write = ~word_pulse & ~update_running & ~config_address[15] & ~config_address[14];
    assign accept_table_read  = ~word_pulse & ~update_running & ~config_address[15];

    always_comb begin
        register_write = 1'b0;
        register_read  = 1'b0;
        table_write    = 1'b0;
        table_read     = 1'b0;
        refused        = 1'b0;
        if (config_word) begin
            case (command)
                4'd1: begin
                    register_write = accept_register;
                    refused        = ~accept_register;
                end
                4'd2: begin
                    register_read = accept_register;
                    refused       = ~accept_register;
                end
                4'd3: begin
                    table_write = accept_table_write;
                    refused     = ~accept_table_write;
                end
                4'd4: begin
                    table_read = accept_table_read;
                    refused    = ~accept_table_read;
                end
                default: begin
                    refused = 1'b1;
                end
            endcase
        end
    end

endmodule
