module rot_cell #(
    parameter ROT_CELLS = 4,
    parameter CELL = 0
) (
    input              clk,
    input              rst_n,

    // period control
    input              run,
    input              period_first,
    input              restart,
    input      [8:0]   phase,
    input              full,
    input              flushing,
    input      [7:0]   occupied,
    input      [7:0]   occupied_old,
    input      [7:0]   occupied_copy,
    input              occupied_buffer,
    input      [7:0]   tail,
    input      [7:0]   tail_old,
    input      [7:0]   tail_copy,
    input              tail_buffer,
    input              copy_now,

    // factor initialization
    input              init_start,
    input              init_issue,
    input      [16:0]  load,
    input      [33:0]  load_square,
    input      [24:0]  load_recip,

    // input vectors: the two input buffers {old1, new1, old0, new0}, each
    // {-q, i} per antenna, and the rotated vectors of every row
    input      [799:0] in_buffers,
    input      [4607:0] rotated_in,
    output     [4607:0] rotated_out,

    // boundary path
    output reg         t_valid,
    output reg [35:0]  t_value,
    output reg [33:0]  t_raw,
    output reg [5:0]   t_zeros,
    output reg [5:0]   t_tag,
    output reg         clamp,
    input              root_valid,
    input      [2:0]   root_cell,
    input      [5:0]   root_tag,
    input      [24:0]  root_y,
    input      [16:0]  root_mant_t,
    input      [7:0]   root_exp_t,

    // factor contents and writes, for the copy
    output     [1295:0] factor_out,
    output     [199:0] recip_out,
    output             write_valid,
    output     [5:0]   write_index,
    output     [35:0]  write_data,
    output             write_copy,
    output             recip_write_valid,
    output     [2:0]   recip_write_row,
    output     [24:0]  recip_write_data,
    output             recip_write_copy,
    output             copy_pending
);

    localparam KIND_PRE = 3'd0;
    localparam KIND_POST = 3'd1;
    localparam KIND_POST_LAST = 3'd2;
    localparam KIND_VG = 3'd3;
    localparam KIND_RG = 3'd4;
    localparam KIND_INIT = 3'd5;

    localparam DEST_NONE = 3'd0;
    localparam DEST_C = 3'd1;
    localparam DEST_SR = 3'd2;
    localparam DEST_SI = 3'd3;
    localparam DEST_DIAGONAL = 3'd4;
    localparam DEST_VECTOR = 3'd5;
    localparam DEST_ELEMENT = 3'd6;
    localparam DEST_T = 3'd7;

    // rows of each cell, as in the specification's row grouping table
    function integer row_of;
        input integer cells;
        input integer number;
        input integer slot;
        integer code;
        begin
            case (cells)
                2: code = (number == 0) ? 32'h6381 : 32'h5472;
                3: code = (number == 0) ? 32'h0051 : (number == 1) ? 32'h0042 : 32'h8763;
                default: code = (number == 0) ? 32'h0081 : (number == 1) ? 32'h0072 :
                                (number == 2) ? 32'h0063 : 32'h0054;
            endcase
            row_of = (code >> (4 * slot)) & 15;
        end
    endfunction

    // copy index of element (i, j), 0-based
    function integer element_index;
        input integer i;
        input integer j;
        begin
            element_index = 8 * i - (i * (i - 1)) / 2 + j - i;
        end
    endfunction

    function [2:0] group_length;
        input [2:0] kind;
        begin
            case (kind)
                KIND_PRE: group_length = 3'd3;
                KIND_POST: group_length = 3'd4;
                KIND_VG: group_length = 3'd5;
                KIND_RG: group_length = 3'd5;
                default: group_length = 3'd1;
            endcase
        end
    endfunction

    // 0-based row of each slot
    wire [2:0] slot_row [0:3];

    genvar s;
    genvar j;
    genvar i;
    genvar k;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot_map
            if (row_of(ROT_CELLS, CELL, s) != 0) begin : used
                localparam integer ROW = row_of(ROT_CELLS, CELL, s) - 1;
                assign slot_row[s] = ROW[2:0];
            end else begin : unused
                assign slot_row[s] = 3'd0;
            end
        end
    endgenerate

    // sequencer
    reg  [6:0] group;
    reg        groups_done;
    wire [6:0] rom_index = period_first ? 7'd0 : group;
    wire [8:0] rom_start;
    wire [9:0] rom_word;
    wire       rom_last;
    wire [8:0] rom_period;
    wire [8:0] rom_flush;
    wire [8:0] rom_free;

    qr_schedule #(
        .ROT_CELLS(ROT_CELLS),
        .CELL(CELL)
    ) u_schedule (
        .full(full),
        .index(rom_index),
        .start(rom_start),
        .word(rom_word),
        .last(rom_last),
        .period(rom_period),
        .flush(rom_flush),
        .input_free(rom_free)
    );

    wire       rom_offset = rom_word[9];
    wire [2:0] rom_kind = rom_word[8:6];
    wire [1:0] rom_slot = rom_word[5:4];
    wire       rom_pass = rom_word[3];
    wire [2:0] rom_element = rom_word[2:0];
    wire [2:0] rom_row = slot_row[rom_slot];

    wire launch = run && !restart && (period_first || !groups_done) && rom_start == phase;

    // enables of a launched group, from the flags of its own snapshot
    wire launch_valid = rom_offset ? tail[rom_row] : (occupied[rom_row] && !flushing);
    wire launch_old = rom_offset ? tail_old[rom_row] : occupied_old[rom_row];
    wire launch_write = launch_valid && (!rom_pass || launch_old);
    wire launch_copy = (rom_offset ? tail_copy[rom_row] : occupied_copy[rom_row]) || copy_now;
    wire launch_buffer = rom_offset ? tail_buffer : occupied_buffer;

    reg        issue_valid;
    reg  [2:0] issue_kind;
    reg  [1:0] issue_slot;
    reg        issue_pass;
    reg  [2:0] issue_element;
    reg  [2:0] issue_step;
    reg  [2:0] issue_left;
    reg        issue_write;
    reg        issue_copy;
    reg        issue_buffer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group <= 7'd0;
            groups_done <= 1'b1;
            issue_valid <= 1'b0;
            issue_kind <= KIND_PRE;
            issue_slot <= 2'd0;
            issue_pass <= 1'b0;
            issue_element <= 3'd0;
            issue_step <= 3'd0;
            issue_left <= 3'd0;
            issue_write <= 1'b0;
            issue_copy <= 1'b0;
            issue_buffer <= 1'b0;
        end else begin
            if (!run || restart) begin
                groups_done <= 1'b1;
            end else if (launch) begin
                group <= rom_index + 7'd1;
                groups_done <= rom_last;
            end else if (period_first) begin
                group <= 7'd0;
                groups_done <= 1'b0;
            end

            if (restart) begin
                issue_valid <= 1'b0;
                issue_left <= 3'd0;
                issue_write <= 1'b0;
                issue_copy <= 1'b0;
            end else if (issue_valid && issue_left != 3'd0) begin
                issue_step <= issue_step + 3'd1;
                issue_left <= issue_left - 3'd1;
                issue_copy <= issue_copy || copy_now;
            end else if (launch) begin
                issue_valid <= 1'b1;
                issue_kind <= rom_kind;
                issue_slot <= rom_slot;
                issue_pass <= rom_pass;
                issue_element <= rom_element;
                issue_step <= 3'd0;
                issue_left <= group_length(rom_kind) - 3'd1;
                issue_write <= launch_write;
                issue_copy <= launch_copy;
                issue_buffer <= launch_buffer;
            end else if (CELL == 0 && init_issue) begin
                issue_valid <= 1'b1;
                issue_kind <= KIND_INIT;
                issue_slot <= 2'd0;
                issue_pass <= 1'b0;
                issue_element <= 3'd0;
                issue_step <= 3'd0;
                issue_left <= 3'd0;
                issue_write <= 1'b1;
                issue_copy <= 1'b0;
                issue_buffer <= 1'b0;
            end else begin
                issue_valid <= 1'b0;
                issue_write <= 1'b0;
                issue_copy <= 1'b0;
            end
        end
    end

    // row storage
    wire [16:0]   diagonal_bus [0:3];
    wire [17:0]   c_bus [0:3];
    wire [17:0]   sr_bus [0:3];
    wire [17:0]   si_bus [0:3];
    wire [24:0]   recip_bus [0:3];
    wire [16:0]   mant_t_bus [0:3];
    wire [7:0]    exp_t_bus [0:3];
    wire [3:0]    clamp_bus;
    wire [36*32-1:0] element_bus;

    // round stage results, written at the end of the round stage
    reg           write_en_4;
    reg  [2:0]    dest_4;
    reg  [1:0]    slot_4;
    reg           pass_4;
    reg  [2:0]    element_4;
    reg           copy_4;
    reg           override_4;
    wire [17:0]   result_re;
    wire [17:0]   result_im;
    wire [16:0]   result_diagonal;

    // boundary return for this cell
    wire       root_here = root_valid && root_cell == CELL;
    wire [1:0] root_slot = root_tag[5:4];
    wire       root_write = root_tag[3];
    wire       root_clamp = root_tag[2];
    wire       root_copy = root_tag[1];
    wire       root_init = root_tag[0];
    wire [24:0] root_recip = root_clamp ? load_recip : root_y;

    generate
        for (s = 0; s < 4; s = s + 1) begin : row
            if (row_of(ROT_CELLS, CELL, s) != 0) begin : present
                localparam integer R = row_of(ROT_CELLS, CELL, s) - 1;

                reg [16:0] diagonal;
                reg [17:0] c_value;
                reg [17:0] sr_value;
                reg [17:0] si_value;
                reg [24:0] recip;
                reg [16:0] mant_t;
                reg [7:0]  exp_t;
                reg        clamped;

                wire result_here = write_en_4 && slot_4 == s;

                always @(posedge clk) begin
                    if (init_start)
                        diagonal <= load;
                    else if (result_here && dest_4 == DEST_DIAGONAL)
                        diagonal <= override_4 ? load : result_diagonal;

                    if (result_here && dest_4 == DEST_C)
                        c_value <= override_4 ? 18'h08000 : result_re;
                    if (result_here && dest_4 == DEST_SR)
                        sr_value <= override_4 ? 18'd0 : result_re;
                    if (result_here && dest_4 == DEST_SI)
                        si_value <= override_4 ? 18'd0 : result_re;

                    if (root_valid && root_init) begin
                        recip <= root_y;
                    end else if (root_here && root_write && root_slot == s) begin
                        recip <= root_recip;
                        mant_t <= root_mant_t;
                        exp_t <= root_exp_t;
                        clamped <= root_clamp;
                    end
                end

                assign diagonal_bus[s] = diagonal;
                assign c_bus[s] = c_value;
                assign sr_bus[s] = sr_value;
                assign si_bus[s] = si_value;
                assign recip_bus[s] = recip;
                assign mant_t_bus[s] = mant_t;
                assign exp_t_bus[s] = exp_t;
                assign clamp_bus[s] = clamped;
                assign factor_out[36 * element_index(R, R) +: 36] = {19'd0, diagonal};
                assign recip_out[25 * R +: 25] = recip;

                for (j = 0; j < 8; j = j + 1) begin : element
                    if (j > R) begin : stored
                        reg [35:0] value;

                        always @(posedge clk) begin
                            if (init_start)
                                value <= 36'd0;
                            else if (result_here && dest_4 == DEST_ELEMENT && element_4 == j)
                                value <= {result_im, result_re};
                        end

                        assign element_bus[36 * (8 * s + j) +: 36] = value;
                        assign factor_out[36 * element_index(R, j) +: 36] = value;
                    end else begin : absent
                        assign element_bus[36 * (8 * s + j) +: 36] = 36'd0;
                    end

                    if (j > R && R < 7) begin : rotated
                        reg [35:0] new_value;
                        reg [35:0] old_value;

                        always @(posedge clk) begin
                            if (result_here && dest_4 == DEST_VECTOR && element_4 == j && !pass_4)
                                new_value <= {result_im, result_re};
                            if (result_here && dest_4 == DEST_VECTOR && element_4 == j && pass_4)
                                old_value <= {result_im, result_re};
                        end

                        assign rotated_out[36 * (16 * R + j) +: 36] = new_value;
                        assign rotated_out[36 * (16 * R + 8 + j) +: 36] = old_value;
                    end else begin : not_rotated
                        assign rotated_out[36 * (16 * R + j) +: 36] = 36'd0;
                        assign rotated_out[36 * (16 * R + 8 + j) +: 36] = 36'd0;
                    end
                end
            end else begin : absent
                assign diagonal_bus[s] = 17'd0;
                assign c_bus[s] = 18'd0;
                assign sr_bus[s] = 18'd0;
                assign si_bus[s] = 18'd0;
                assign recip_bus[s] = 25'd0;
                assign mant_t_bus[s] = 17'd0;
                assign exp_t_bus[s] = 8'd0;
                assign clamp_bus[s] = 1'b0;
                for (j = 0; j < 8; j = j + 1) begin : element
                    assign element_bus[36 * (8 * s + j) +: 36] = 36'd0;
                end
            end
        end
    endgenerate

    // factor elements and vectors of rows held by other cells read as zero
    generate
        for (i = 0; i < 8; i = i + 1) begin : other_row
            if (!(row_of(ROT_CELLS, CELL, 0) == i + 1 || row_of(ROT_CELLS, CELL, 1) == i + 1 ||
                  row_of(ROT_CELLS, CELL, 2) == i + 1 || row_of(ROT_CELLS, CELL, 3) == i + 1)) begin : zero
                for (k = i; k < 8; k = k + 1) begin : element
                    assign factor_out[36 * element_index(i, k) +: 36] = 36'd0;
                end
                assign recip_out[25 * i +: 25] = 25'd0;
                assign rotated_out[36 * 16 * i +: 36 * 16] = {36 * 16{1'b0}};
            end
        end
    endgenerate

    // operand fetch
    wire [2:0]  issue_row = slot_row[issue_slot];
    wire        boundary = issue_kind == KIND_PRE || issue_kind == KIND_POST ||
                           issue_kind == KIND_POST_LAST;
    wire [2:0]  vector_element = boundary ? issue_row : issue_element;

    // input vector of each slot: the input buffers for row 1, the rotated
    // vectors of the row above otherwise
    wire [36*64-1:0] input_bus;

    generate
        for (s = 0; s < 4; s = s + 1) begin : slot_input
            localparam integer R = row_of(ROT_CELLS, CELL, s) - 1;
            for (j = 0; j < 16; j = j + 1) begin : element
                if (R == 0 && j < 8) begin : raw_new
                    wire [199:0] vector = issue_buffer ? in_buffers[599:400] : in_buffers[199:0];
                    wire [11:0]  i_part = vector[25 * j +: 12];
                    wire [12:0]  q_negated = vector[25 * j + 12 +: 13];
                    assign input_bus[36 * (16 * s + j) +: 36] =
                        {{4{q_negated[12]}}, q_negated, 1'b0, {5{i_part[11]}}, i_part, 1'b0};
                end else if (R == 0) begin : raw_old
                    wire [199:0] vector = issue_buffer ? in_buffers[799:600] : in_buffers[399:200];
                    wire [11:0]  i_part = vector[25 * (j - 8) +: 12];
                    wire [12:0]  q_negated = vector[25 * (j - 8) + 12 +: 13];
                    assign input_bus[36 * (16 * s + j) +: 36] =
                        {{4{q_negated[12]}}, q_negated, 1'b0, {5{i_part[11]}}, i_part, 1'b0};
                end else if (R > 0 && (j % 8) >= R) begin : rotated
                    assign input_bus[36 * (16 * s + j) +: 36] = rotated_in[36 * (16 * (R - 1) + j) +: 36];
                end else begin : unused
                    assign input_bus[36 * (16 * s + j) +: 36] = 36'd0;
                end
            end
        end
    endgenerate

    wire [5:0]   input_index = {issue_slot, issue_pass, vector_element};
    wire [35:0]  input_value = input_bus[36 * input_index +: 36];
    wire [17:0]  v_re = input_value[17:0];
    wire [17:0]  v_im = input_value[35:18];

    wire [4:0]   element_slot = {issue_slot, issue_element};
    wire [35:0]  element_value = element_bus[36 * element_slot +: 36];
    wire [17:0]  r_re = element_value[17:0];
    wire [17:0]  r_im = element_value[35:18];
    wire [17:0]  r_diagonal = {1'b0, diagonal_bus[issue_slot]};
    wire [17:0]  c_param = c_bus[issue_slot];
    wire [17:0]  sr_param = sr_bus[issue_slot];
    wire [17:0]  si_param = si_bus[issue_slot];
    wire [24:0]  recip_value = recip_bus[issue_slot];
    wire [17:0]  m_y = {1'b0, recip_value[16:0]};
    wire [7:0]   e_y = recip_value[24:17];
    wire [17:0]  m_t = {1'b0, mant_t_bus[issue_slot]};
    wire [7:0]   e_t = exp_t_bus[issue_slot];

    // rnd shifts of the boundary results: -(E_y + 15) and -(E_t + E_y)
    wire [7:0]   shift_param = 8'd0 - e_y - 8'd15;
    wire [7:0]   shift_diagonal = 8'd0 - e_t - e_y;

    reg [17:0] first_operand;
    reg [17:0] second_operand;
    reg        subtract;
    reg [17:0] b_operand;
    reg [2:0]  dest;
    reg [5:0]  shift;
    reg        first_re;
    reg        first_im;
    reg        add_re;
    reg        add_im;
    reg        neg_re;
    reg        neg_im;
    reg        save_square;
    reg        override;

    always @(*) begin
        first_operand = 18'd0;
        second_operand = 18'd0;
        subtract = 1'b0;
        b_operand = 18'd0;
        dest = DEST_NONE;
        shift = 6'd15;
        first_re = 1'b0;
        first_im = 1'b0;
        add_re = 1'b0;
        add_im = 1'b0;
        neg_re = 1'b0;
        neg_im = 1'b0;
        save_square = 1'b0;
        override = 1'b0;
        case (issue_kind)
            KIND_PRE: begin
                shift = 6'd0;
                add_re = 1'b1;
                case (issue_step)
                    3'd0: begin
                        first_operand = r_diagonal;
                        b_operand = r_diagonal;
                        first_re = 1'b1;
                        save_square = 1'b1;
                    end
                    3'd1: begin
                        first_operand = v_re;
                        b_operand = v_re;
                        neg_re = issue_pass;
                    end
                    default: begin
                        first_operand = v_im;
                        b_operand = v_im;
                        neg_re = issue_pass;
                        dest = DEST_T;
                    end
                endcase
            end
            KIND_INIT: begin
                shift = 6'd0;
                add_re = 1'b1;
                first_re = 1'b1;
                first_operand = {1'b0, load};
                b_operand = {1'b0, load};
                dest = DEST_T;
            end
            KIND_POST, KIND_POST_LAST: begin
                add_re = 1'b1;
                first_re = 1'b1;
                b_operand = m_y;
                shift = shift_param[5:0];
                override = issue_pass && clamp_bus[issue_slot];
                case (issue_kind == KIND_POST_LAST ? 3'd3 : issue_step)
                    3'd0: begin
                        first_operand = r_diagonal;
                        dest = DEST_C;
                    end
                    3'd1: begin
                        first_operand = v_re;
                        dest = DEST_SR;
                    end
                    3'd2: begin
                        first_operand = v_im;
                        dest = DEST_SI;
                    end
                    default: begin
                        first_operand = m_t;
                        shift = shift_diagonal[5:0];
                        dest = DEST_DIAGONAL;
                    end
                endcase
            end
            KIND_VG: begin
                case (issue_step)
                    3'd0: begin
                        first_operand = v_re;
                        b_operand = c_param;
                        first_re = 1'b1;
                        add_re = 1'b1;
                    end
                    3'd1: begin
                        first_operand = v_im;
                        b_operand = c_param;
                        first_im = 1'b1;
                        add_im = 1'b1;
                    end
                    3'd2: begin
                        first_operand = r_re;
                        second_operand = r_im;
                        b_operand = sr_param;
                        add_re = 1'b1;
                        add_im = 1'b1;
                        neg_re = 1'b1;
                        neg_im = 1'b1;
                    end
                    3'd3: begin
                        first_operand = sr_param;
                        second_operand = si_param;
                        b_operand = r_im;
                        add_re = 1'b1;
                    end
                    default: begin
                        first_operand = sr_param;
                        second_operand = si_param;
                        subtract = 1'b1;
                        b_operand = r_re;
                        add_im = 1'b1;
                        dest = DEST_VECTOR;
                    end
                endcase
            end
            default: begin
                case (issue_step)
                    3'd0: begin
                        first_operand = r_re;
                        b_operand = c_param;
                        first_re = 1'b1;
                        add_re = 1'b1;
                    end
                    3'd1: begin
                        first_operand = r_im;
                        b_operand = c_param;
                        first_im = 1'b1;
                        add_im = 1'b1;
                    end
                    3'd2: begin
                        first_operand = v_re;
                        second_operand = v_im;
                        b_operand = sr_param;
                        add_re = 1'b1;
                        add_im = 1'b1;
                        neg_re = issue_pass;
                        neg_im = issue_pass;
                    end
                    3'd3: begin
                        first_operand = sr_param;
                        second_operand = si_param;
                        subtract = 1'b1;
                        b_operand = v_im;
                        add_re = 1'b1;
                        neg_re = !issue_pass;
                    end
                    default: begin
                        first_operand = sr_param;
                        second_operand = si_param;
                        b_operand = v_re;
                        add_im = 1'b1;
                        neg_im = !issue_pass;
                        dest = DEST_ELEMENT;
                    end
                endcase
            end
        endcase
    end

    // operand registers; the pre-add runs one stage later, because the
    // operand multiplexers and the 19-bit add do not fit one cycle at ss
    reg        valid_0;
    reg        write_0;
    reg        copy_0;
    reg [2:0]  dest_0;
    reg [1:0]  slot_0;
    reg        pass_0;
    reg [2:0]  element_0;
    reg [5:0]  shift_0;
    reg [5:0]  flags_0;
    reg        save_0;
    reg        override_0;
    reg        init_0;
    reg [17:0] first_0;
    reg [17:0] second_0;
    reg        subtract_0;
    reg [17:0] b_0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
            write_0 <= 1'b0;
            copy_0 <= 1'b0;
        end else begin
            valid_0 <= issue_valid;
            write_0 <= issue_valid && issue_write;
            copy_0 <= issue_copy || copy_now;
        end
    end

    always @(posedge clk) begin
        dest_0 <= dest;
        slot_0 <= issue_slot;
        pass_0 <= issue_pass;
        element_0 <= issue_element;
        shift_0 <= shift;
        flags_0 <= {first_re, first_im, add_re, add_im, neg_re, neg_im};
        save_0 <= save_square;
        override_0 <= override;
        init_0 <= issue_kind == KIND_INIT;
        first_0 <= first_operand;
        second_0 <= second_operand;
        subtract_0 <= subtract;
        b_0 <= b_operand;
    end

    // pre-adder
    wire [18:0] pre_sum;

    prefix_adder #(
        .WIDTH(19)
    ) u_pre_adder (
        .a({first_0[17], first_0}),
        .b(subtract_0 ? ~{second_0[17], second_0} : {second_0[17], second_0}),
        .carry_in(subtract_0),
        .sum(pre_sum)
    );

    reg        valid_1;
    reg        write_1;
    reg        copy_1;
    reg [2:0]  dest_1;
    reg [1:0]  slot_1;
    reg        pass_1;
    reg [2:0]  element_1;
    reg [5:0]  shift_1;
    reg [5:0]  flags_1;
    reg        save_1;
    reg        override_1;
    reg        init_1;
    reg [18:0] a_1;
    reg [17:0] b_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            write_1 <= 1'b0;
            copy_1 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
            write_1 <= write_0;
            copy_1 <= copy_0 || copy_now;
        end
    end

    always @(posedge clk) begin
        dest_1 <= dest_0;
        slot_1 <= slot_0;
        pass_1 <= pass_0;
        element_1 <= element_0;
        shift_1 <= shift_0;
        flags_1 <= flags_0;
        save_1 <= save_0;
        override_1 <= override_0;
        init_1 <= init_0;
        a_1 <= pre_sum;
        b_1 <= b_0;
    end

    // multiplier: carry-save rows, then the carry-propagate sum
    wire [36:0] sum_rows;
    wire [36:0] carry_rows;
    wire        carry_bit;

    csa_multiplier #(
        .A_WIDTH(19),
        .B_WIDTH(18),
        .WIDTH(37)
    ) u_multiplier (
        .a(a_1),
        .b(b_1),
        .addend(37'd0),
        .sum_row(sum_rows),
        .carry_row(carry_rows),
        .carry_in(carry_bit)
    );

    reg        valid_2;
    reg        write_2;
    reg        copy_2;
    reg [2:0]  dest_2;
    reg [1:0]  slot_2;
    reg        pass_2;
    reg [2:0]  element_2;
    reg [5:0]  shift_2;
    reg [5:0]  flags_2;
    reg        save_2;
    reg        override_2;
    reg        init_2;
    reg [36:0] sum_2;
    reg [36:0] carry_2;
    reg        carry_bit_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            write_2 <= 1'b0;
            copy_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            write_2 <= write_1;
            copy_2 <= copy_1 || copy_now;
        end
    end

    always @(posedge clk) begin
        dest_2 <= dest_1;
        slot_2 <= slot_1;
        pass_2 <= pass_1;
        element_2 <= element_1;
        shift_2 <= shift_1;
        flags_2 <= flags_1;
        save_2 <= save_1;
        override_2 <= override_1;
        init_2 <= init_1;
        sum_2 <= sum_rows;
        carry_2 <= carry_rows;
        carry_bit_2 <= carry_bit;
    end

    wire [36:0] product;

    prefix_adder #(
        .WIDTH(37)
    ) u_product (
        .a(sum_2),
        .b(carry_2),
        .carry_in(carry_bit_2),
        .sum(product)
    );

    // the accumulate stage adds the inverted product and a carry-in for a
    // subtraction, and takes the preload ready made
    wire [39:0] product_wide = {{3{product[36]}}, product};

    reg        valid_3;
    reg        write_3;
    reg        copy_3;
    reg [2:0]  dest_3;
    reg [1:0]  slot_3;
    reg        pass_3;
    reg [2:0]  element_3;
    reg [5:0]  shift_3;
    reg [5:0]  flags_3;
    reg        save_3;
    reg        override_3;
    reg        init_3;
    reg [35:0] square_3;
    reg [39:0] term_re;
    reg [39:0] term_im;
    reg [39:0] preload;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            write_3 <= 1'b0;
            copy_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            write_3 <= write_2;
            copy_3 <= copy_2 || copy_now;
        end
    end

    always @(posedge clk) begin
        dest_3 <= dest_2;
        slot_3 <= slot_2;
        pass_3 <= pass_2;
        element_3 <= element_2;
        shift_3 <= shift_2;
        flags_3 <= flags_2;
        save_3 <= save_2;
        override_3 <= override_2;
        init_3 <= init_2;
        square_3 <= product[35:0];
        term_re <= flags_2[1] ? ~product_wide : product_wide;
        term_im <= flags_2[0] ? ~product_wide : product_wide;
        preload <= (shift_2 == 6'd0) ? 40'd0 : (40'd1 << (shift_2 - 6'd1));
    end

    // accumulators; a group's first product replaces the sum, with half of
    // the final rounding step preloaded
    reg  [39:0] acc_re;
    reg  [39:0] acc_im;
    wire [39:0] base_re = flags_3[5] ? preload : acc_re;
    wire [39:0] base_im = flags_3[4] ? preload : acc_im;
    wire [39:0] next_re;
    wire [39:0] next_im;

    prefix_adder #(
        .WIDTH(40)
    ) u_acc_re (
        .a(base_re),
        .b(term_re),
        .carry_in(flags_3[1]),
        .sum(next_re)
    );

    prefix_adder #(
        .WIDTH(40)
    ) u_acc_im (
        .a(base_im),
        .b(term_im),
        .carry_in(flags_3[0]),
        .sum(next_im)
    );

    reg        valid_4;
    reg [5:0]  shift_4;
    reg        init_4;
    reg [35:0] square;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_4 <= 1'b0;
            write_en_4 <= 1'b0;
            copy_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3;
            write_en_4 <= write_3;
            copy_4 <= copy_3 || copy_now;
        end
    end

    always @(posedge clk) begin
        dest_4 <= dest_3;
        slot_4 <= slot_3;
        pass_4 <= pass_3;
        element_4 <= element_3;
        shift_4 <= shift_3;
        override_4 <= override_3;
        init_4 <= init_3;
        if (flags_3[3])
            acc_re <= next_re;
        if (flags_3[2])
            acc_im <= next_im;
        if (save_3)
            square <= square_3;
    end

    // round stage: rnd(X, k) as X + 2^(k-1) shifted by k, then saturated
    wire signed [39:0] shifted_re = $signed(acc_re) >>> shift_4;
    wire signed [39:0] shifted_im = $signed(acc_im) >>> 6'd15;

    function [17:0] saturate;
        input [39:0] x;
        begin
            if (!x[39] && (|x[38:17]))
                saturate = 18'h1FFFF;
            else if (x[39] && !(&x[38:17]))
                saturate = 18'h20000;
            else
                saturate = x[17:0];
        end
    endfunction

    assign result_re = saturate(shifted_re);
    assign result_im = saturate(shifted_im);
    assign result_diagonal = shifted_re[39] ? 17'd0 : (|shifted_re[38:17]) ? 17'h1FFFF : shifted_re[16:0];

    // t stage: clamp check and leading zeros for the boundary unit
    wire        t_here = valid_4 && dest_4 == DEST_T;
    wire [39:0] below_load;
    wire [43:0] flat_margin;

    prefix_adder #(
        .WIDTH(40)
    ) u_low (
        .a(acc_re),
        .b(~{6'd0, load_square}),
        .carry_in(1'b1),
        .sum(below_load)
    );

    prefix_adder #(
        .WIDTH(44)
    ) u_flat (
        .a({8'd0, square}),
        .b(~{acc_re, 4'd0}),
        .carry_in(1'b1),
        .sum(flat_margin)
    );

    wire t_low = below_load[39];
    wire t_flat = !flat_margin[43];
    wire t_clamp = pass_4 && write_en_4 && !init_4 && (t_low || t_flat);

    // leading zeros of t by a tree of 2:1 merges; a marker bit below t makes
    // a zero t count 36
    function [5:0] leading_zeros;
        input [63:0] x;
        reg [63:0]  valid;
        reg [383:0] count;
        integer     level;
        integer     g;
        begin
            valid = x;
            count = 384'd0;
            for (level = 1; level <= 6; level = level + 1) begin
                for (g = 0; g < (64 >> level); g = g + 1) begin
                    if (valid[2 * g + 1])
                        count[6 * g +: 6] = count[6 * (2 * g + 1) +: 6];
                    else
                        count[6 * g +: 6] = (6'd1 << (level - 1)) + count[6 * (2 * g) +: 6];
                    valid[g] = valid[2 * g + 1] | valid[2 * g];
                end
            end
            leading_zeros = count[5:0];
        end
    endfunction

    wire [5:0] zeros = leading_zeros({acc_re[35:0], 1'b1, 27'd0});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_valid <= 1'b0;
            clamp <= 1'b0;
        end else begin
            t_valid <= t_here;
            clamp <= t_here && t_clamp;
        end
    end

    always @(posedge clk) begin
        t_value <= acc_re[35:0] << zeros;
        t_raw <= acc_re[33:0];
        t_zeros <= zeros;
        t_tag <= {slot_4, write_en_4 && !init_4, t_clamp, copy_4 || copy_now, init_4};
    end

    // writes seen by the copy
    wire [2:0] row_4 = slot_row[slot_4];
    reg  [5:0] diagonal_index;

    always @(*) begin
        case (row_4)
            3'd0: diagonal_index = 6'd0;
            3'd1: diagonal_index = 6'd8;
            3'd2: diagonal_index = 6'd15;
            3'd3: diagonal_index = 6'd21;
            3'd4: diagonal_index = 6'd26;
            3'd5: diagonal_index = 6'd30;
            3'd6: diagonal_index = 6'd33;
            default: diagonal_index = 6'd35;
        endcase
    end

    assign write_valid = write_en_4 && (dest_4 == DEST_DIAGONAL || dest_4 == DEST_ELEMENT);
    assign write_index = diagonal_index + (dest_4 == DEST_ELEMENT ? {3'd0, element_4} - {3'd0, row_4} : 6'd0);
    assign write_data = dest_4 == DEST_ELEMENT ? {result_im, result_re} :
                        {19'd0, override_4 ? load : result_diagonal};
    assign write_copy = copy_4;

    assign recip_write_valid = root_here && root_write;
    assign recip_write_row = slot_row[root_slot];
    assign recip_write_data = root_recip;
    assign recip_write_copy = root_copy;

    assign copy_pending = (issue_valid && issue_write && issue_copy) || (write_0 && copy_0) ||
                          (write_1 && copy_1) || (write_2 && copy_2) ||
                          (write_3 && copy_3) || (write_en_4 && copy_4);

endmodule
