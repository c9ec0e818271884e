module reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg sync_q1;
    reg sync_q2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            sync_q1 <= 1'b0;
            sync_q2 <= 1'b0;
        end else begin
            sync_q1 <= 1'b1;
            sync_q2 <= sync_q1;
        end
    end

    // scan drives the reset straight from the pin, so shifting never resets
    assign rst_n_out = test_mode ? rst_n_in : sync_q2;

endmodule
