module solver_seq (
    input            clk,
    input            rst_n,
    input            start,
    input            abort,

    output reg       norm_done,

    output reg       op_valid,
    output reg       op_mac,
    output reg       op_scale,
    output reg       op_norm,
    output reg       op_square,
    output reg       op_final,
    output reg       op_final_last,
    output reg [1:0] op_beam,
    output reg       op_part,
    output reg       op_read,
    output reg [4:0] op_read_index,
    output reg       op_read_part,
    output reg       op_preload,
    output reg [4:0] op_write_index,
    output reg       op_subtract,
    output reg [3:0] op_acc,
    output reg       op_r_part,
    output reg [5:0] copy_addr,
    output reg [2:0] recip_addr
);

    localparam [2:0] FORWARD = 3'd0;
    localparam [2:0] NORM = 3'd1;
    localparam [2:0] BACK = 3'd2;
    localparam [2:0] SQUARE = 3'd3;
    localparam [2:0] FINAL = 3'd4;

    reg       busy;
    reg [2:0] phase;
    reg [2:0] row;
    reg [2:0] column;
    reg       scale;
    reg [3:0] step;

    // op stream
    // forward and back: per row, column steps of 16 multiply-adds
    // ({sub[1:0], beam[1:0]}), then 8 scalings ({part, beam})
    // norm: per antenna, {part, beam}
    // square: per beam, then an idle slot so the squares land before the
    // final products read them
    // final: beam in column[1:0], then antenna in row, then part in step[0]
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            phase <= FORWARD;
            row <= 3'd0;
            column <= 3'd0;
            scale <= 1'b0;
            step <= 4'd0;
        end else if (abort) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            phase <= FORWARD;
            row <= 3'd0;
            column <= 3'd0;
            scale <= 1'b1;
            step <= 4'd0;
        end else if (busy) begin
            case (phase)
                FORWARD: begin
                    step <= step + 4'd1;
                    if (!scale && step == 4'd15) begin
                        if (column == row - 3'd1)
                            scale <= 1'b1;
                        else
                            column <= column + 3'd1;
                    end
                    if (scale && step == 4'd7) begin
                        step <= 4'd0;
                        scale <= 1'b0;
                        column <= 3'd0;
                        row <= row + 3'd1;
                        if (row == 3'd7) begin
                            phase <= NORM;
                            row <= 3'd0;
                        end
                    end
                end
                NORM: begin
                    step <= step + 4'd1;
                    if (step == 4'd7) begin
                        step <= 4'd0;
                        row <= row + 3'd1;
                        if (row == 3'd7) begin
                            phase <= BACK;
                            row <= 3'd7;
                            scale <= 1'b1;
                        end
                    end
                end
                BACK: begin
                    step <= step + 4'd1;
                    if (!scale && step == 4'd15) begin
                        if (column == 3'd7)
                            scale <= 1'b1;
                        else
                            column <= column + 3'd1;
                    end
                    if (scale && step == 4'd7) begin
                        step <= 4'd0;
                        scale <= 1'b0;
                        column <= row;
                        row <= row - 3'd1;
                        if (row == 3'd0)
                            phase <= SQUARE;
                    end
                end
                SQUARE: begin
                    step <= step + 4'd1;
                    if (step == 4'd4) begin
                        step <= 4'd0;
                        phase <= FINAL;
                        row <= 3'd0;
                        column <= 3'd0;
                    end
                end
                default: begin
                    step <= {3'd0, ~step[0]};
                    if (step[0]) begin
                        row <= row + 3'd1;
                        if (row == 3'd7) begin
                            column <= column + 3'd1;
                            if (column[1:0] == 2'd3)
                                busy <= 1'b0;
                        end
                    end
                end
            endcase
        end
    end

    // decode
    wire       mac;
    wire [1:0] beam;
    wire [1:0] sub;
    wire       part;
    wire       back;
    wire [2:0] element_row;
    wire [2:0] element_column;
    reg  [5:0] row_base;

    assign mac = (phase == FORWARD || phase == BACK) && !scale;
    assign beam = phase == FINAL ? column[1:0] : step[1:0];
    assign sub = step[3:2];
    assign part = phase == FINAL ? step[0] : step[2];
    assign back = phase == BACK;
    assign element_row = back ? row : column;
    assign element_column = back ? column : row;

    always @(*) begin
        case (element_row)
            3'd0: row_base = 6'd0;
            3'd1: row_base = 6'd8;
            3'd2: row_base = 6'd15;
            3'd3: row_base = 6'd21;
            3'd4: row_base = 6'd26;
            3'd5: row_base = 6'd30;
            3'd6: row_base = 6'd33;
            default: row_base = 6'd35;
        endcase
    end

    // A forward multiply-add takes u[k] in the order real, imag, imag, real
    // for sub 0 to 3, and so does a back one with w[k]. The scaling reads
    // the next row's start value, which the accumulator takes as it is freed.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            norm_done <= 1'b0;
        end else begin
            op_valid <= busy && !start && !abort && !(phase == SQUARE && step[2]);
            norm_done <= busy && phase == NORM && row == 3'd7 && step == 4'd7;
        end
    end

    always @(posedge clk) begin
        op_mac <= mac;
        op_scale <= (phase == FORWARD || phase == BACK) && scale;
        op_norm <= phase == NORM;
        op_square <= phase == SQUARE;
        op_final <= phase == FINAL;
        op_final_last <= phase == FINAL && row == 3'd7 && step[0];
        op_beam <= beam;
        op_part <= part;
        op_read <= mac || phase == NORM || (phase == FINAL && !step[0]) ||
                   (scale && phase == FORWARD && row != 3'd7) ||
                   (scale && phase == BACK && row != 3'd0);
        op_preload <= (phase == NORM && row == 3'd7) ||
                      (scale && phase == FORWARD && row != 3'd7) ||
                      (scale && phase == BACK && row != 3'd0);
        if (mac)
            op_read_index <= {beam, column};
        else if (scale)
            op_read_index <= {beam, back ? row - 3'd1 : row + 3'd1};
        else
            op_read_index <= {beam, row};
        op_read_part <= mac ? sub[0] ^ sub[1] : part;
        op_write_index <= {beam, row};
        op_subtract <= !(phase == NORM || (back ? sub == 2'd2 : sub == 2'd3));
        op_acc <= (phase == FORWARD || phase == BACK) ? {1'b0, beam, part} : {2'b10, beam};
        op_r_part <= sub[1];
        copy_addr <= row_base + {3'd0, element_column} - {3'd0, element_row};
        recip_addr <= row;
    end

endmodule
