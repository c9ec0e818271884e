module sync_bit (
    input  clk,
    input  rst_n,
    input  d,
    output q
);

    reg sync_q1;
    reg sync_q2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q1 <= 1'b0;
            sync_q2 <= 1'b0;
        end else begin
            sync_q1 <= d;
            sync_q2 <= sync_q1;
        end
    end

    assign q = sync_q2;

endmodule
