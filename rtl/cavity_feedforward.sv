// Cavity estimation, interlock and adaptive feedforward for eight cavities.
module cavity_feedforward #(
    parameter int ESTIMATOR_WIDTH = 14
) (
    input  logic         clk_rf,
    input  logic         clk_diag,
    input  logic         rst_rf_n,
    input  logic         rst_diag_n,

    // envelope link
    input  logic         link_valid,
    input  logic         link_pulse,
    input  logic [2:0]   link_cavity,
    input  logic [15:0]  link_probe_i,
    input  logic [15:0]  link_probe_q,
    input  logic [15:0]  link_forward_i,
    input  logic [15:0]  link_forward_q,
    input  logic [15:0]  link_error_i,
    input  logic [15:0]  link_error_q,

    // feedforward outputs
    output logic         drive_valid,
    output logic [2:0]   drive_cavity,
    output logic [15:0]  drive_i,
    output logic [15:0]  drive_q,
    output logic         piezo_valid,
    output logic [2:0]   piezo_cavity,
    output logic [15:0]  piezo_value,
    output logic [7:0]   trip,

    // through-bus
    input  logic         dac_in_valid,
    input  logic [255:0] dac_in_data,
    output logic         dac_out_valid,
    output logic [255:0] dac_out_data,

    // diagnostics stream
    output logic [63:0]  diag_tdata,
    output logic         diag_tvalid,
    output logic         diag_tlast,
    input  logic         diag_tready,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int TAG_WIDTH = 9;         // per-sample record select and bin

    // RESETS
    logic rst_n;                          // rst_rf in clk_rf
    logic diag_rst_n;                     // rst_diag in clk_diag

    reset_sync u_reset_rf (
        .clk       (clk_rf),
        .rst_in_n  (rst_rf_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    reset_sync u_reset_diag (
        .clk       (clk_diag),
        .rst_in_n  (rst_diag_n),
        .test_mode (test_mode),
        .rst_out_n (diag_rst_n)
    );

    // LINK STAGE
    logic                   sample_valid;
    logic [2:0]             sample_cavity;
    logic [7:0]             sample_select;
    logic [15:0]            probe_i;
    logic [15:0]            probe_q;
    logic [15:0]            forward_i;
    logic [15:0]            forward_q;
    logic [15:0]            error_i;
    logic [15:0]            error_q;
    logic                   pulse_active;
    logic                   pulse_start;
    logic                   pulse_end;
    logic [7:0]             bin;
    logic                   bin_first;
    logic                   bin_last;
    logic [7:0]             complete_bins;
    logic [31:0]            timestamp;
    logic                   update_running;
    logic                   register_write;
    logic                   register_read;
    logic                   table_write;
    logic                   table_read;
    logic [15:0]            config_address;
    logic [31:0]            config_data;
    logic                   refused;
    logic                   learning_busy;

    link_receiver u_link (
        .clk            (clk_rf),
        .rst_n          (rst_n),
        .link_valid     (link_valid),
        .link_pulse     (link_pulse),
        .link_cavity    (link_cavity),
        .link_probe_i   (link_probe_i),
        .link_probe_q   (link_probe_q),
        .link_forward_i (link_forward_i),
        .link_forward_q (link_forward_q),
        .link_error_i   (link_error_i),
        .link_error_q   (link_error_q),
        .learning_busy  (learning_busy),
        .sample_valid   (sample_valid),
        .sample_cavity  (sample_cavity),
        .sample_select  (sample_select),
        .probe_i        (probe_i),
        .probe_q        (probe_q),
        .forward_i      (forward_i),
        .forward_q      (forward_q),
        .error_i        (error_i),
        .error_q        (error_q),
        .pulse_active   (pulse_active),
        .pulse_start    (pulse_start),
        .pulse_end      (pulse_end),
        .bin            (bin),
        .bin_first      (bin_first),
        .bin_last       (bin_last),
        .complete_bins  (complete_bins),
        .timestamp      (timestamp),
        .update_running (update_running),
        .register_write (register_write),
        .register_read  (register_read),
        .table_write    (table_write),
        .table_read     (table_read),
        .config_address (config_address),
        .config_data    (config_data),
        .refused        (refused)
    );

    // CONFIGURATION
    logic [7:0][15:0]       fwd_cal_i;
    logic [7:0][15:0]       fwd_cal_q;
    logic [7:0][15:0]       deriv_gain;
    logic [7:0][15:0]       bw_limit;
    logic [7:0][15:0]       min_power;
    logic [7:0][7:0]        persist;
    logic [7:0][2:0]        probe_shift;
    logic [7:0][2:0]        forward_shift;
    logic [7:0][15:0]       drive_gain;
    logic [7:0][15:0]       piezo_gain;
    logic [7:0][6:0]        learn_lead;
    logic [7:0][2:0]        drive_shift;
    logic [7:0][2:0]        piezo_shift;
    logic [7:0]             learn_on;
    logic [7:0]             playback_on;
    logic [2:0]             diag_cavity;
    logic                   diag_sample_on;
    logic                   diag_bin_on;
    logic                   diag_event_on;
    logic [15:0]            eval_timeout;
    logic [7:0]             trip_clear;
    logic                   read_valid;
    logic [15:0]            read_address;
    logic [31:0]            read_data;
    logic [7:0]             learning_flags;
    logic                   overrun;
    logic                   update_done;
    logic                   invalid_strobe;
    logic [3:0]             drop_increment;

    config_registers #(
        .ESTIMATOR_WIDTH (ESTIMATOR_WIDTH)
    ) u_config (
        .clk            (clk_rf),
        .rst_n          (rst_n),
        .test_enable    (scan_en),
        .register_write (register_write),
        .register_read  (register_read),
        .config_address (config_address),
        .config_data    (config_data),
        .timestamp      (timestamp),
        .trip           (trip),
        .learning_flags (learning_flags),
        .pulse_on       (pulse_active),
        .update_running (update_running),
        .pulse_start    (pulse_start),
        .pulse_end      (pulse_end),
        .complete_bins  (complete_bins),
        .overrun        (overrun),
        .refused        (refused),
        .invalid_strobe (invalid_strobe),
        .drop_increment (drop_increment),
        .fwd_cal_i      (fwd_cal_i),
        .fwd_cal_q      (fwd_cal_q),
        .deriv_gain     (deriv_gain),
        .bw_limit       (bw_limit),
        .min_power      (min_power),
        .persist        (persist),
        .probe_shift    (probe_shift),
        .forward_shift  (forward_shift),
        .drive_gain     (drive_gain),
        .piezo_gain     (piezo_gain),
        .learn_lead     (learn_lead),
        .drive_shift    (drive_shift),
        .piezo_shift    (piezo_shift),
        .learn_on       (learn_on),
        .playback_on    (playback_on),
        .diag_cavity    (diag_cavity),
        .diag_sample_on (diag_sample_on),
        .diag_bin_on    (diag_bin_on),
        .diag_event_on  (diag_event_on),
        .eval_timeout   (eval_timeout),
        .trip_clear     (trip_clear),
        .read_valid     (read_valid),
        .read_address   (read_address),
        .read_data      (read_data)
    );

    // ESTIMATOR
    // The tag carries the per-sample record select and the bin to the estimate stage.
    logic [TAG_WIDTH-1:0]   sample_tag;
    logic [7:0]             sample_evaluated;
    logic                   decision_valid;
    logic [2:0]             decision_cavity;
    logic                   decision_usable;
    logic                   decision_over;
    logic                   estimate_valid;
    logic [2:0]             estimate_cavity;
    logic                   estimate_derivative_valid;
    logic                   estimate_power_ok;
    logic [15:0]            estimate_bandwidth;
    logic [15:0]            estimate_detuning;
    logic [15:0]            estimate_power;
    logic [TAG_WIDTH-1:0]   estimate_tag;

    assign sample_tag = {diag_sample_on & (sample_cavity == diag_cavity), bin};

    estimator #(
        .WIDTH     (ESTIMATOR_WIDTH),
        .TAG_WIDTH (TAG_WIDTH)
    ) u_estimator (
        .clk                       (clk_rf),
        .rst_n                     (rst_n),
        .test_enable               (scan_en),
        .sample_valid              (sample_valid),
        .sample_cavity             (sample_cavity),
        .sample_select             (sample_select),
        .probe_i                   (probe_i),
        .probe_q                   (probe_q),
        .forward_i                 (forward_i),
        .forward_q                 (forward_q),
        .sample_tag                (sample_tag),
        .fwd_cal_i                 (fwd_cal_i),
        .fwd_cal_q                 (fwd_cal_q),
        .deriv_gain                (deriv_gain),
        .bw_limit                  (bw_limit),
        .min_power                 (min_power),
        .probe_shift               (probe_shift),
        .forward_shift             (forward_shift),
        .invalid_strobe            (invalid_strobe),
        .sample_evaluated          (sample_evaluated),
        .decision_valid            (decision_valid),
        .decision_cavity           (decision_cavity),
        .decision_usable           (decision_usable),
        .decision_over             (decision_over),
        .estimate_valid            (estimate_valid),
        .estimate_cavity           (estimate_cavity),
        .estimate_derivative_valid (estimate_derivative_valid),
        .estimate_power_ok         (estimate_power_ok),
        .estimate_bandwidth        (estimate_bandwidth),
        .estimate_detuning         (estimate_detuning),
        .estimate_power            (estimate_power),
        .estimate_tag              (estimate_tag)
    );

    // INTERLOCK
    logic                   trip_event;
    logic [2:0]             trip_event_cavity;
    logic [7:0]             trip_event_mask;

    quench_interlock u_interlock (
        .clk               (clk_rf),
        .rst_n             (rst_n),
        .pulse_start       (pulse_start),
        .pulse_active      (pulse_active),
        .sample_evaluated  (sample_evaluated),
        .eval_timeout      (eval_timeout),
        .decision_valid    (decision_valid),
        .decision_cavity   (decision_cavity),
        .decision_usable   (decision_usable),
        .decision_over     (decision_over),
        .persist           (persist),
        .trip_clear        (trip_clear),
        .trip              (trip),
        .trip_event        (trip_event),
        .trip_event_cavity (trip_event_cavity),
        .trip_event_mask   (trip_event_mask)
    );

    // BIN AVERAGER
    logic                   error_write_0;
    logic                   error_write_1;
    logic [8:0]             error_wr_address_0;
    logic [8:0]             error_wr_address_1;
    logic [31:0]            error_wr_data_0;
    logic [31:0]            error_wr_data_1;
    logic                   det_bw_write_0;
    logic                   det_bw_write_1;
    logic [8:0]             det_bw_wr_address_0;
    logic [8:0]             det_bw_wr_address_1;
    logic [31:0]            det_bw_wr_data_0;
    logic [31:0]            det_bw_wr_data_1;
    logic                   bank_move;
    logic [6:0]             bank_bin;
    logic [7:0][10:0]       bank_count;
    logic [7:0][15:0]       bank_detuning;
    logic [7:0][15:0]       bank_bandwidth;

    bin_averager u_averager (
        .clk                       (clk_rf),
        .rst_n                     (rst_n),
        .test_enable               (scan_en),
        .sample_valid              (sample_valid),
        .sample_cavity             (sample_cavity),
        .error_i                   (error_i),
        .error_q                   (error_q),
        .bin                       (bin),
        .bin_first                 (bin_first),
        .bin_last                  (bin_last),
        .estimate_valid            (estimate_valid),
        .estimate_cavity           (estimate_cavity),
        .estimate_derivative_valid (estimate_derivative_valid),
        .estimate_power_ok         (estimate_power_ok),
        .estimate_bandwidth        (estimate_bandwidth),
        .estimate_detuning         (estimate_detuning),
        .estimate_outside          (estimate_tag[7]),
        .error_write_0             (error_write_0),
        .error_write_1             (error_write_1),
        .error_address_0           (error_wr_address_0),
        .error_address_1           (error_wr_address_1),
        .error_data_0              (error_wr_data_0),
        .error_data_1              (error_wr_data_1),
        .det_bw_write_0            (det_bw_write_0),
        .det_bw_write_1            (det_bw_write_1),
        .det_bw_address_0          (det_bw_wr_address_0),
        .det_bw_address_1          (det_bw_wr_address_1),
        .det_bw_data_0             (det_bw_wr_data_0),
        .det_bw_data_1             (det_bw_wr_data_1),
        .bank_move                 (bank_move),
        .bank_bin                  (bank_bin),
        .bank_count                (bank_count),
        .bank_detuning             (bank_detuning),
        .bank_bandwidth            (bank_bandwidth)
    );

    // LEARNING ENGINE
    logic                   error_read_0;
    logic                   error_read_1;
    logic                   det_bw_read_0;
    logic                   det_bw_read_1;
    logic [8:0]             error_rd_address_0;
    logic [8:0]             error_rd_address_1;
    logic [8:0]             det_bw_rd_address_0;
    logic [8:0]             det_bw_rd_address_1;
    logic [31:0]            error_rd_data_0;
    logic [31:0]            error_rd_data_1;
    logic [31:0]            det_bw_rd_data_0;
    logic [31:0]            det_bw_rd_data_1;
    logic [31:0]            error_data_0;
    logic [31:0]            error_data_1;
    logic [31:0]            det_bw_data_0;
    logic [31:0]            det_bw_data_1;
    logic                   learn_read;
    logic [2:0]             learn_cavity;
    logic [6:0]             learn_bin;
    logic [31:0]            drive_data_0;
    logic [31:0]            drive_data_1;
    logic [31:0]            piezo_data;
    logic                   drive_write_0;
    logic                   drive_write_1;
    logic                   piezo_write;
    logic [8:0]             drive_wr_address_0;
    logic [8:0]             drive_wr_address_1;
    logic [8:0]             piezo_wr_address;
    logic [3:0]             piezo_wr_mask;
    logic [31:0]            drive_wr_data_0;
    logic [31:0]            drive_wr_data_1;
    logic [31:0]            piezo_wr_data;

    learning_engine u_learning (
        .clk              (clk_rf),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .pulse_start      (pulse_start),
        .pulse_end        (pulse_end),
        .pulse_active     (pulse_active),
        .complete_bins    (complete_bins),
        .trip             (trip),
        .table_read       (table_read),
        .table_write      (table_write),
        .table_kind       (config_address[15:13]),
        .table_cavity     (config_address[12:10]),
        .table_bin        (config_address[6:0]),
        .config_data      (config_data),
        .drive_gain       (drive_gain),
        .piezo_gain       (piezo_gain),
        .learn_lead       (learn_lead),
        .drive_shift      (drive_shift),
        .piezo_shift      (piezo_shift),
        .learn_on         (learn_on),
        .busy             (learning_busy),
        .learning_flags   (learning_flags),
        .overrun          (overrun),
        .update_done      (update_done),
        .error_read_0     (error_read_0),
        .error_read_1     (error_read_1),
        .det_bw_read_0    (det_bw_read_0),
        .det_bw_read_1    (det_bw_read_1),
        .error_address_0  (error_rd_address_0),
        .error_address_1  (error_rd_address_1),
        .det_bw_address_0 (det_bw_rd_address_0),
        .det_bw_address_1 (det_bw_rd_address_1),
        .error_rd_data_0  (error_rd_data_0),
        .error_rd_data_1  (error_rd_data_1),
        .det_bw_rd_data_0 (det_bw_rd_data_0),
        .det_bw_rd_data_1 (det_bw_rd_data_1),
        .error_data_0     (error_data_0),
        .error_data_1     (error_data_1),
        .det_bw_data_0    (det_bw_data_0),
        .det_bw_data_1    (det_bw_data_1),
        .learn_read       (learn_read),
        .learn_cavity     (learn_cavity),
        .learn_bin        (learn_bin),
        .drive_data_0     (drive_data_0),
        .drive_data_1     (drive_data_1),
        .piezo_data       (piezo_data),
        .drive_write_0    (drive_write_0),
        .drive_write_1    (drive_write_1),
        .piezo_write      (piezo_write),
        .drive_address_0  (drive_wr_address_0),
        .drive_address_1  (drive_wr_address_1),
        .piezo_address    (piezo_wr_address),
        .piezo_mask       (piezo_wr_mask),
        .drive_wr_data_0  (drive_wr_data_0),
        .drive_wr_data_1  (drive_wr_data_1),
        .piezo_wr_data    (piezo_wr_data)
    );

    // PLAYBACK
    logic                   drive_read_0;
    logic                   drive_read_1;
    logic                   piezo_read;
    logic [8:0]             drive_rd_address_0;
    logic [8:0]             drive_rd_address_1;
    logic [8:0]             piezo_rd_address;
    logic [31:0]            drive_rd_data_0;
    logic [31:0]            drive_rd_data_1;
    logic [31:0]            piezo_rd_data;

    table_playback u_playback (
        .clk             (clk_rf),
        .rst_n           (rst_n),
        .sample_valid    (sample_valid),
        .sample_cavity   (sample_cavity),
        .pulse_active    (pulse_active),
        .bin             (bin),
        .playback_on     (playback_on),
        .table_read      (table_read),
        .table_kind      (config_address[15:13]),
        .table_cavity    (config_address[12:10]),
        .table_bin       (config_address[6:0]),
        .learn_read      (learn_read),
        .learn_cavity    (learn_cavity),
        .learn_bin       (learn_bin),
        .drive_read_0    (drive_read_0),
        .drive_read_1    (drive_read_1),
        .piezo_read      (piezo_read),
        .drive_address_0 (drive_rd_address_0),
        .drive_address_1 (drive_rd_address_1),
        .piezo_address   (piezo_rd_address),
        .drive_rd_data_0 (drive_rd_data_0),
        .drive_rd_data_1 (drive_rd_data_1),
        .piezo_rd_data   (piezo_rd_data),
        .drive_data_0    (drive_data_0),
        .drive_data_1    (drive_data_1),
        .piezo_data      (piezo_data),
        .drive_valid     (drive_valid),
        .drive_cavity    (drive_cavity),
        .drive_i         (drive_i),
        .drive_q         (drive_q),
        .piezo_valid     (piezo_valid),
        .piezo_cavity    (piezo_cavity),
        .piezo_value     (piezo_value)
    );

    // DIAGNOSTICS
    diag_stream u_diag (
        .clk                       (clk_rf),
        .rst_n                     (rst_n),
        .clk_diag                  (clk_diag),
        .rst_diag_n                (diag_rst_n),
        .test_enable               (scan_en),
        .diag_bin_on               (diag_bin_on),
        .diag_event_on             (diag_event_on),
        .timestamp                 (timestamp),
        .pulse_start               (pulse_start),
        .pulse_end                 (pulse_end),
        .overrun                   (overrun),
        .update_done               (update_done),
        .trip_event                (trip_event),
        .trip_event_cavity         (trip_event_cavity),
        .trip_event_mask           (trip_event_mask),
        .estimate_valid            (estimate_valid),
        .estimate_selected         (estimate_tag[8]),
        .estimate_cavity           (estimate_cavity),
        .estimate_bin              (estimate_tag[7:0]),
        .estimate_derivative_valid (estimate_derivative_valid),
        .estimate_power_ok         (estimate_power_ok),
        .estimate_bandwidth        (estimate_bandwidth),
        .estimate_detuning         (estimate_detuning),
        .estimate_power            (estimate_power),
        .read_valid                (read_valid),
        .read_address              (read_address),
        .read_data                 (read_data),
        .table_read                (table_read),
        .config_address            (config_address),
        .drive_data_0              (drive_data_0),
        .drive_data_1              (drive_data_1),
        .piezo_data                (piezo_data),
        .det_bw_data_0             (det_bw_data_0),
        .det_bw_data_1             (det_bw_data_1),
        .error_data_0              (error_data_0),
        .error_data_1              (error_data_1),
        .bank_move                 (bank_move),
        .bank_bin                  (bank_bin),
        .bank_count                (bank_count),
        .bank_detuning             (bank_detuning),
        .bank_bandwidth            (bank_bandwidth),
        .drop_increment            (drop_increment),
        .diag_tdata                (diag_tdata),
        .diag_tvalid               (diag_tvalid),
        .diag_tlast                (diag_tlast),
        .diag_tready               (diag_tready)
    );

    // THROUGH-BUS
    through_bus u_through_bus (
        .clk         (clk_rf),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .in_valid    (dac_in_valid),
        .in_data     (dac_in_data),
        .out_valid   (dac_out_valid),
        .out_data    (dac_out_data)
    );

    // TABLES
    // Port 0 only writes and port 1 only reads. Cavities 0 to 3 use the _0 macro of a pair.
    sram_512x32 u_det_bw_0 (
        .clk     (clk_rf),
        .wr_en   (det_bw_write_0),
        .wr_mask (4'hf),
        .wr_addr (det_bw_wr_address_0),
        .wr_data (det_bw_wr_data_0),
        .rd_en   (det_bw_read_0),
        .rd_addr (det_bw_rd_address_0),
        .rd_data (det_bw_rd_data_0)
    );

    sram_512x32 u_det_bw_1 (
        .clk     (clk_rf),
        .wr_en   (det_bw_write_1),
        .wr_mask (4'hf),
        .wr_addr (det_bw_wr_address_1),
        .wr_data (det_bw_wr_data_1),
        .rd_en   (det_bw_read_1),
        .rd_addr (det_bw_rd_address_1),
        .rd_data (det_bw_rd_data_1)
    );

    sram_512x32 u_error_0 (
        .clk     (clk_rf),
        .wr_en   (error_write_0),
        .wr_mask (4'hf),
        .wr_addr (error_wr_address_0),
        .wr_data (error_wr_data_0),
        .rd_en   (error_read_0),
        .rd_addr (error_rd_address_0),
        .rd_data (error_rd_data_0)
    );

    sram_512x32 u_error_1 (
        .clk     (clk_rf),
        .wr_en   (error_write_1),
        .wr_mask (4'hf),
        .wr_addr (error_wr_address_1),
        .wr_data (error_wr_data_1),
        .rd_en   (error_read_1),
        .rd_addr (error_rd_address_1),
        .rd_data (error_rd_data_1)
    );

    sram_512x32 u_drive_0 (
        .clk     (clk_rf),
        .wr_en   (drive_write_0),
        .wr_mask (4'hf),
        .wr_addr (drive_wr_address_0),
        .wr_data (drive_wr_data_0),
        .rd_en   (drive_read_0),
        .rd_addr (drive_rd_address_0),
        .rd_data (drive_rd_data_0)
    );

    sram_512x32 u_drive_1 (
        .clk     (clk_rf),
        .wr_en   (drive_write_1),
        .wr_mask (4'hf),
        .wr_addr (drive_wr_address_1),
        .wr_data (drive_wr_data_1),
        .rd_en   (drive_read_1),
        .rd_addr (drive_rd_address_1),
        .rd_data (drive_rd_data_1)
    );

    sram_512x32 u_piezo (
        .clk     (clk_rf),
        .wr_en   (piezo_write),
        .wr_mask (piezo_wr_mask),
        .wr_addr (piezo_wr_address),
        .wr_data (piezo_wr_data),
        .rd_en   (piezo_read),
        .rd_addr (piezo_rd_address),
        .rd_data (piezo_rd_data)
    );

    // SCAN
    // The chains are stitched after synthesis; until then the outputs are held low.
    assign scan_out = 16'd0;

endmodule
