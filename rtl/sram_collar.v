module sram_collar #(
    parameter AW = 9
) (
    input               clk,
    input               rst_n,
    input               test_mode,

    input               f_en,
    input               f_we,
    input      [AW-1:0] f_addr,
    input      [31:0]   f_wdata,
    output     [31:0]   f_rdata,

    input               b_sel,
    input               b_en0,
    input               b_we0,
    input      [AW-1:0] b_addr0,
    input      [31:0]   b_wdata0,
    input               b_en1,
    input      [AW-1:0] b_addr1,
    output     [31:0]   b_rdata0,
    output     [31:0]   b_rdata1
);

    reg bist_sel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            bist_sel <= 1'b0;
        else
            bist_sel <= b_sel;
    end

    // function or bist inputs
    wire          en0 = bist_sel ? b_en0 : f_en;
    wire          we0 = bist_sel ? b_we0 : f_we;
    wire [AW-1:0] addr0 = bist_sel ? b_addr0 : f_addr;
    wire [31:0]   din0 = bist_sel ? b_wdata0 : f_wdata;
    wire          en1 = bist_sel & b_en1;

    wire [31:0] dout0;
    wire [31:0] dout1;

    generate
        if (AW == 9) begin : memory
            sram_512x32 u_sram (
                .clk0(clk),
                .csb0(~en0 | test_mode),
                .web0(~we0),
                .addr0(addr0),
                .din0(din0),
                .dout0(dout0),
                .clk1(clk),
                .csb1(~en1 | test_mode),
                .addr1(b_addr1),
                .dout1(dout1)
            );
        end else begin : memory
            sram_256x32 u_sram (
                .clk0(clk),
                .csb0(~en0 | test_mode),
                .web0(~we0),
                .addr0(addr0),
                .din0(din0),
                .dout0(dout0),
                .clk1(clk),
                .csb1(~en1 | test_mode),
                .addr1(b_addr1),
                .dout1(dout1)
            );
        end
    endgenerate

    // test-mode observation
    // The chip selects are observed before the test-mode deselect, so that
    // the enables from the function and bist sides stay visible in scan.
    wire [31:0] observe0 = din0 ^ {we0, en0, {(30 - AW){1'b0}}, addr0};
    wire [31:0] observe1 = {en1, {(31 - AW){1'b0}}, b_addr1};

    // capture registers
    // Only the test-mode multiplexer may stand between dout and these
    // registers, because the macro drives dout after the falling edge.
    reg [31:0] capture0;
    reg [31:0] capture1;

    always @(posedge clk) begin
        capture0 <= test_mode ? observe0 : dout0;
        capture1 <= test_mode ? observe1 : dout1;
    end

    assign f_rdata = capture0;
    assign b_rdata0 = capture0;
    assign b_rdata1 = capture1;

endmodule
