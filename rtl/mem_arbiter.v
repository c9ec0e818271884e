module mem_arbiter (
    input         clk,
    input         rst_n,

    input         s_req,
    output reg    s_gnt,
    input         s_en,
    input         s_we,
    input  [7:0]  s_addr,
    input  [31:0] s_wdata,

    input         r_req,
    output reg    r_gnt,
    input         r_en,
    input         r_we,
    input  [7:0]  r_addr,
    input  [31:0] r_wdata,

    output        f_en,
    output        f_we,
    output [7:0]  f_addr,
    output [31:0] f_wdata
);

    // grants
    // A grant is kept while its request stays high. The other side can take
    // over at the edge where the request falls.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_gnt <= 1'b0;
            r_gnt <= 1'b0;
        end else begin
            s_gnt <= s_req & ~(r_gnt & r_req);
            r_gnt <= r_req & (r_gnt | ~s_req);
        end
    end

    // function port
    assign f_en = (s_gnt & s_en) | (r_gnt & r_en);
    assign f_we = s_gnt ? s_we : r_we;
    assign f_addr = s_gnt ? s_addr : r_addr;
    assign f_wdata = s_gnt ? s_wdata : r_wdata;

endmodule
