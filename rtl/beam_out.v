module beam_out (
    input              clk,
    input              rst_n,

    input              part_valid,
    input      [31:0]  part_data0,
    input      [31:0]  part_data1,
    input      [31:0]  part_data2,
    input      [31:0]  part_data3,

    output reg         beam_valid,
    output reg [127:0] beam_data
);

    // t4 east-edge registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_valid <= 1'b0;
            beam_data <= 128'd0;
        end else begin
            beam_valid <= part_valid;
            if (part_valid)
                beam_data <= {part_data3, part_data2, part_data1, part_data0};
        end
    end

endmodule
