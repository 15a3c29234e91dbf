module fifo_hold_checker (
    input  logic clk,
    input  logic rst_n,
    input  logic request,        // clk_rf reset request of the FIFO
    input  logic write,          // FIFO write enable
    input  logic waiting         // a record is ready to be offered
);

    string test_name;
    int    edge_count;
    int    held_edges;           // edges on which the request kept a waiting record back
    int    request_edges;
    int    request_held;         // the same, within the present request
    logic  request_before;

    task automatic fail(input string reason);
        $display("BENCH FAIL: %s", reason);
        $error("%s", reason);
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        edge_count     = 0;
        held_edges     = 0;
        request_edges  = 0;
        request_held   = 0;
        request_before = 1'b0;
    end

    // WRITE HOLD
    always @(posedge clk) begin
        edge_count = edge_count + 1;
        if (rst_n && request) begin
            request_edges = request_edges + 1;
            if (write) begin
                fail($sformatf("FIFO written at clk_rf edge %0d while the clk_rf reset request is high", edge_count));
            end
            if (waiting) request_held = request_held + 1;
        end
        if (request_before && !request && request_held > 0) begin
            $display("fifo hold: a record waited %0d edges on the clk_rf reset request that ended at edge %0d",
                     request_held, edge_count);
            held_edges   = held_edges + request_held;
            request_held = 0;
        end
        request_before = request;
    end

    // The reset_rf run ends with a register read in the first accepted cycle after rst_rf_n, whose
    // record has to wait on the request.
    final begin
        if (test_name == "reset_rf" && held_edges == 0) begin
            $display("BENCH FAIL: no record waited on the clk_rf reset request in %0d edges of it, so the write hold was not exercised",
                     request_edges);
            $error("write hold not exercised");
        end
    end

endmodule

// The clk_rf reset request holds FIFO writes while it is high. The pins cannot show it, because no
// record reaches the FIFO before the request has stopped the read side, so it is checked inside.
// The sign-off bench may not reach inside the design, so tests/fifo_hold_sim adds this file to it.
bind diag_stream fifo_hold_checker u_fifo_hold_checker (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (u_fifo.write_request),
    .write   (fifo_write),
    .waiting (event_pending | sample_waiting | read_back_waiting | bin_pending)
);
