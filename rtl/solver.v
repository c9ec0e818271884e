module solver (
    input             clk,
    input             rst_n,

    input             solve_req,
    input             abort,
    input      [19:0] beam_dir,
    input      [4:0]  out_shift,

    output reg        copy_req,
    input             copy_done,
    input      [15:0] copy_seq,
    output     [5:0]  copy_addr,
    input      [35:0] copy_data,
    output     [2:0]  recip_addr,
    input      [24:0] recip_data,

    output reg        cb_req,
    input             cb_gnt,
    output reg        cb_en,
    output reg [7:0]  cb_addr,
    input      [31:0] cb_rdata,

    output reg        wt_req,
    input             wt_gnt,
    output reg        wt_en,
    output reg [7:0]  wt_addr,
    output     [31:0] wt_wdata,

    output reg [3:0]  wl_valid,
    output reg [3:0]  wl_addr,
    output reg [31:0] wl_data,
    output reg        wl_pending,

    output reg [3:0]  shadow_complete,
    input             swap_sent,

    output            busy,
    output reg        done,
    output reg [15:0] solve_seq,
    output reg [19:0] beam_shift,
    output reg        shift_limit
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LOAD = 2'd1;
    localparam [1:0] RUN = 2'd2;

    // solve control
    // A copy abandoned by an abort still ends with copy_done, which may come
    // after the next request, so that one pulse is ignored.
    reg  [1:0]  state;
    reg         pending;
    reg  [19:0] directions;
    reg  [4:0]  nominal_shift;
    reg  [15:0] copy_sequence;
    reg         copied;
    reg         copy_stale;
    reg         loaded;
    reg  [2:0]  symbol;
    wire        begin_solve;
    wire        finish;
    wire        seq_start;
    wire [19:0] shifts;

    assign begin_solve = (state == IDLE && (solve_req || pending)) || (finish && (solve_req || pending));
    assign seq_start = state == LOAD && copied && loaded;
    assign busy = state != IDLE || pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            pending <= 1'b0;
            copy_req <= 1'b0;
            copied <= 1'b0;
            copy_stale <= 1'b0;
            done <= 1'b0;
            symbol <= 3'd0;
            solve_seq <= 16'd0;
            beam_shift <= 20'd0;
        end else begin
            copy_req <= 1'b0;
            done <= 1'b0;
            if (copy_done)
                copy_stale <= 1'b0;
            if (abort) begin
                state <= IDLE;
                pending <= 1'b0;
                if (state == LOAD && !copied && !copy_done)
                    copy_stale <= 1'b1;
            end else begin
                if (solve_req && state != IDLE && !begin_solve)
                    pending <= 1'b1;
                if (state == LOAD && copy_done && !copy_stale)
                    copied <= 1'b1;
                if (seq_start)
                    state <= RUN;
                if (finish) begin
                    state <= IDLE;
                    done <= 1'b1;
                    symbol <= symbol + 3'd1;
                    solve_seq <= copy_sequence;
                    beam_shift <= shifts;
                end
                if (begin_solve) begin
                    state <= LOAD;
                    pending <= 1'b0;
                    copy_req <= 1'b1;
                    copied <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (begin_solve) begin
            directions <= beam_dir;
            nominal_shift <= out_shift;
        end
        if (state == LOAD && copy_done && !copy_stale)
            copy_sequence <= copy_seq;
    end

    // codebook burst, eight reads a beam under one grant
    localparam [1:0] CB_OFF = 2'd0;
    localparam [1:0] CB_WAIT = 2'd1;
    localparam [1:0] CB_READ = 2'd2;
    localparam [1:0] CB_GAP = 2'd3;

    reg  [1:0] cb_state;
    reg  [1:0] cb_beam;
    reg  [4:0] cb_direction;

    always @(*) begin
        case (cb_beam)
            2'd0: cb_direction = directions[4:0];
            2'd1: cb_direction = directions[9:5];
            2'd2: cb_direction = directions[14:10];
            default: cb_direction = directions[19:15];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_state <= CB_OFF;
            cb_req <= 1'b0;
            cb_en <= 1'b0;
            cb_beam <= 2'd0;
        end else if (abort) begin
            cb_state <= CB_OFF;
            cb_req <= 1'b0;
            cb_en <= 1'b0;
        end else if (begin_solve) begin
            cb_state <= CB_WAIT;
            cb_req <= 1'b1;
            cb_en <= 1'b0;
            cb_beam <= 2'd0;
        end else begin
            case (cb_state)
                CB_WAIT: begin
                    if (cb_gnt) begin
                        cb_state <= CB_READ;
                        cb_en <= 1'b1;
                    end
                end
                CB_READ: begin
                    if (cb_addr[2:0] == 3'd7) begin
                        cb_en <= 1'b0;
                        cb_req <= 1'b0;
                        cb_beam <= cb_beam + 2'd1;
                        cb_state <= cb_beam == 2'd3 ? CB_OFF : CB_GAP;
                    end
                end
                CB_GAP: begin
                    cb_state <= CB_WAIT;
                    cb_req <= 1'b1;
                end
                default: begin
                    cb_req <= 1'b0;
                    cb_en <= 1'b0;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (cb_state == CB_WAIT)
            cb_addr <= {cb_direction, 3'd0};
        else if (cb_state == CB_READ)
            cb_addr[2:0] <= cb_addr[2:0] + 3'd1;
    end

    // codebook words arrive two cycles after their read and are registered
    // here before the conversion
    // The op stream can start once a[0] and a[1] of the last beam are in.
    // The rest of that burst follows a word a cycle, well before the rows
    // that preload it.
    reg        cb_valid_1;
    reg        cb_valid_2;
    reg        cb_valid_3;
    reg  [4:0] cb_index_1;
    reg  [4:0] cb_index_2;
    reg  [4:0] cb_index_3;
    reg  [31:0] cb_word;
    wire [25:0] steer_real;
    wire [25:0] steer_imag;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cb_valid_1 <= 1'b0;
            cb_valid_2 <= 1'b0;
            cb_valid_3 <= 1'b0;
            loaded <= 1'b0;
        end else begin
            cb_valid_1 <= cb_en && !abort;
            cb_valid_2 <= cb_valid_1 && !abort;
            cb_valid_3 <= cb_valid_2 && !abort;
            if (begin_solve)
                loaded <= 1'b0;
            else if (cb_valid_3 && cb_index_3 == 5'd25)
                loaded <= 1'b1;
        end
    end

    always @(posedge clk) begin
        cb_index_1 <= {cb_beam, cb_addr[2:0]};
        cb_index_2 <= cb_index_1;
        cb_index_3 <= cb_index_2;
        cb_word <= cb_rdata;
    end

    fp_from_int #(.SCALE(-15)) u_steer_real (
        .value({{2{cb_word[15]}}, cb_word[15:0]}),
        .result(steer_real)
    );

    fp_from_int #(.SCALE(-15)) u_steer_imag (
        .value({{2{cb_word[31]}}, cb_word[31:16]}),
        .result(steer_imag)
    );

    // op sequencer
    wire       norm_done;
    wire       s1_valid;
    wire       s1_mac;
    wire       s1_scale;
    wire       s1_norm;
    wire       s1_square;
    wire       s1_final;
    wire       s1_final_last;
    wire [1:0] s1_beam;
    wire       s1_part;
    wire       s1_read;
    wire [4:0] s1_read_index;
    wire       s1_read_part;
    wire       s1_preload;
    wire [4:0] s1_write_index;
    wire       s1_subtract;
    wire [3:0] s1_acc;
    wire       s1_r_part;

    solver_seq u_seq (
        .clk(clk),
        .rst_n(rst_n),
        .start(seq_start),
        .abort(abort),
        .norm_done(norm_done),
        .op_valid(s1_valid),
        .op_mac(s1_mac),
        .op_scale(s1_scale),
        .op_norm(s1_norm),
        .op_square(s1_square),
        .op_final(s1_final),
        .op_final_last(s1_final_last),
        .op_beam(s1_beam),
        .op_part(s1_part),
        .op_read(s1_read),
        .op_read_index(s1_read_index),
        .op_read_part(s1_read_part),
        .op_preload(s1_preload),
        .op_write_index(s1_write_index),
        .op_subtract(s1_subtract),
        .op_acc(s1_acc),
        .op_r_part(s1_r_part),
        .copy_addr(copy_addr),
        .recip_addr(recip_addr)
    );

    // s2: copy, reciprocal and vector reads
    reg        s2_valid;
    reg        s2_mac;
    reg        s2_scale;
    reg        s2_norm;
    reg        s2_square;
    reg        s2_final;
    reg        s2_final_last;
    reg  [1:0] s2_beam;
    reg        s2_part;
    reg        s2_read;
    reg  [4:0] s2_read_index;
    reg        s2_read_part;
    reg        s2_preload;
    reg  [4:0] s2_write_index;
    reg        s2_subtract;
    reg  [3:0] s2_acc;
    reg        s2_r_part;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            s2_valid <= 1'b0;
        else
            s2_valid <= s1_valid && !abort;
    end

    always @(posedge clk) begin
        s2_mac <= s1_mac;
        s2_scale <= s1_scale;
        s2_norm <= s1_norm;
        s2_square <= s1_square;
        s2_final <= s1_final;
        s2_final_last <= s1_final_last;
        s2_beam <= s1_beam;
        s2_part <= s1_part;
        s2_read <= s1_read;
        s2_read_index <= s1_read_index;
        s2_read_part <= s1_read_part;
        s2_preload <= s1_preload;
        s2_write_index <= s1_write_index;
        s2_subtract <= s1_subtract;
        s2_acc <= s1_acc;
        s2_r_part <= s1_r_part;
    end

    // vector store, {beam, antenna}: a, then u, then w, then the scaled w
    reg  [25:0] vector_real [0:31];
    reg  [25:0] vector_imag [0:31];
    wire        port_op;
    wire        out_read;
    wire [4:0]  out_index;
    wire [4:0]  read_index;
    wire [25:0] read_real;
    wire [25:0] read_imag;

    assign port_op = s2_valid && s2_read;
    assign read_index = port_op ? s2_read_index : out_index;
    assign read_real = vector_real[read_index];
    assign read_imag = vector_imag[read_index];

    wire        x_store;
    wire [4:0]  x_write_index;
    wire        x_part;
    wire [25:0] product;
    wire        store_real;
    wire        store_imag;
    wire [4:0]  store_index;

    assign store_real = cb_valid_3 || (x_store && !x_part);
    assign store_imag = cb_valid_3 || (x_store && x_part);
    assign store_index = cb_valid_3 ? cb_index_3 : x_write_index;

    always @(posedge clk) begin
        if (store_real)
            vector_real[store_index] <= cb_valid_3 ? steer_real : product;
        if (store_imag)
            vector_imag[store_index] <= cb_valid_3 ? steer_imag : product;
    end

    // s2 captures
    reg  [17:0] element_raw;
    reg  [25:0] recip_1;
    reg  [25:0] read_value;
    reg  [25:0] hold_imag;

    always @(posedge clk) begin
        element_raw <= s2_r_part ? copy_data[35:18] : copy_data[17:0];
        recip_1 <= {1'b0, recip_data};
        if (port_op) begin
            read_value <= s2_read_part ? read_imag : read_real;
            hold_imag <= read_imag;
        end else begin
            read_value <= hold_imag;
        end
    end

    // f: operand select
    reg        f_valid;
    reg        f_mac;
    reg        f_scale;
    reg        f_norm;
    reg        f_square;
    reg        f_final;
    reg        f_final_last;
    reg  [1:0] f_beam;
    reg        f_part;
    reg        f_preload;
    reg  [4:0] f_write_index;
    reg        f_subtract;
    reg  [3:0] f_acc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            f_valid <= 1'b0;
        else
            f_valid <= s2_valid && !abort;
    end

    always @(posedge clk) begin
        f_mac <= s2_mac;
        f_scale <= s2_scale;
        f_norm <= s2_norm;
        f_square <= s2_square;
        f_final <= s2_final;
        f_final_last <= s2_final_last;
        f_beam <= s2_beam;
        f_part <= s2_part;
        f_preload <= s2_preload;
        f_write_index <= s2_write_index;
        f_subtract <= s2_subtract;
        f_acc <= s2_acc;
    end

    // accumulators: 0 to 7 the chains {beam, part}, 8 to 11 the norm of
    // each beam, which later holds 1/sqrt(n) and then its square
    wire [25:0] acc_value [0:11];
    wire [25:0] f_acc_value;
    wire [25:0] operand_a;
    wire [25:0] operand_b;
    reg  [25:0] operand_a_1;
    reg  [25:0] operand_b_1;

    wire [25:0] element;

    fp_from_int #(.SCALE(0)) u_element (
        .value(element_raw),
        .result(element)
    );

    assign f_acc_value = acc_value[f_acc];
    assign operand_a = f_mac ? element : (f_scale || f_square) ? f_acc_value : read_value;
    assign operand_b = f_scale ? recip_1 : (f_square || f_final) ? f_acc_value : read_value;

    always @(posedge clk) begin
        operand_a_1 <= operand_a;
        operand_b_1 <= operand_b;
    end

    // multiply, three stages
    fp_mul u_mul (
        .clk(clk),
        .a(operand_a_1),
        .b(operand_b_1),
        .product(product)
    );

    // result use: 0 accumulate, 1 store, 2 square into the norm register
    localparam [1:0] USE_ADD = 2'd0;
    localparam [1:0] USE_STORE = 2'd1;
    localparam [1:0] USE_SQUARE = 2'd2;

    // op fields beside the multiplier, which takes three stages
    wire [1:0]  f_kind;
    wire [16:0] f_control;
    reg  [16:0] m1_control;
    reg  [16:0] m2_control;
    reg  [16:0] m3_control;
    reg  [16:0] x_control;
    reg         m1_valid;
    reg         m2_valid;
    reg         m3_valid;
    reg         x_valid;
    wire [1:0]  x_kind;
    wire        x_final;
    wire        x_final_last;
    wire [1:0]  x_beam;
    wire        x_subtract;
    wire [3:0]  x_acc;

    assign f_kind = (f_mac || f_norm) ? USE_ADD : f_square ? USE_SQUARE : USE_STORE;
    assign f_control = {f_kind, f_final, f_final_last, f_beam, f_part, f_write_index, f_subtract, f_acc};
    assign {x_kind, x_final, x_final_last, x_beam, x_part, x_write_index, x_subtract, x_acc} = x_control;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m1_valid <= 1'b0;
            m2_valid <= 1'b0;
            m3_valid <= 1'b0;
            x_valid <= 1'b0;
        end else begin
            m1_valid <= f_valid && !abort;
            m2_valid <= m1_valid && !abort;
            m3_valid <= m2_valid && !abort;
            x_valid <= m3_valid && !abort;
        end
    end

    always @(posedge clk) begin
        m1_control <= f_control;
        m2_control <= m1_control;
        m3_control <= m2_control;
        x_control <= m3_control;
    end

    assign x_store = x_valid && x_kind == USE_STORE;

    // add, three stages and the accumulator
    // The accumulator is read a cycle ahead, while the product is still in
    // the multiplier. A norm update issued four cycles after the previous
    // one of its beam reads the sum in the cycle it lands, so it is bypassed.
    wire [3:0]  m3_acc;
    wire        bypass;
    reg  [25:0] x_acc_value;
    wire [25:0] sum;
    reg         a1_valid;
    reg         a2_valid;
    reg         a3_valid;
    reg  [3:0]  a1_acc;
    reg  [3:0]  a2_acc;
    reg  [3:0]  a3_acc;

    assign m3_acc = m3_control[3:0];
    assign bypass = a3_valid && a3_acc == m3_acc;

    always @(posedge clk) begin
        x_acc_value <= bypass ? sum : acc_value[m3_acc];
    end

    fp_add u_add (
        .clk(clk),
        .a(x_acc_value),
        .b(product),
        .subtract(x_subtract),
        .sum(sum)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a1_valid <= 1'b0;
            a2_valid <= 1'b0;
            a3_valid <= 1'b0;
        end else begin
            a1_valid <= x_valid && x_kind == USE_ADD && !abort;
            a2_valid <= a1_valid && !abort;
            a3_valid <= a2_valid && !abort;
        end
    end

    always @(posedge clk) begin
        a1_acc <= x_acc;
        a2_acc <= a1_acc;
        a3_acc <= a2_acc;
    end

    // inverse square root of the four norms
    // The last norm update lands nine cycles after norm_done. The roots are
    // picked 13 cycles after it and enter inv_sqrt from a register.
    reg  [3:0]  root_wait;
    reg  [2:0]  root_beam;
    reg         root_pick;
    reg         root_feed;
    reg  [24:0] root_input;
    wire        root_valid;
    wire [24:0] root_value;
    reg  [1:0]  root_out_beam;
    reg  [3:0]  root_skip;
    wire [24:0] root_norm;

    assign root_norm = acc_value[{2'b10, root_beam[1:0]}][24:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_wait <= 4'd0;
            root_beam <= 3'd4;
            root_pick <= 1'b0;
            root_feed <= 1'b0;
            root_out_beam <= 2'd0;
            root_skip <= 4'd0;
        end else if (abort || begin_solve) begin
            root_wait <= 4'd0;
            root_beam <= 3'd4;
            root_pick <= 1'b0;
            root_feed <= 1'b0;
            root_out_beam <= 2'd0;
        end else begin
            if (norm_done)
                root_wait <= 4'd12;
            else if (root_wait != 4'd0)
                root_wait <= root_wait - 4'd1;
            if (root_wait == 4'd1) begin
                root_beam <= 3'd0;
                root_pick <= 1'b1;
            end else if (root_pick) begin
                root_beam <= root_beam + 3'd1;
                root_pick <= root_beam != 3'd3;
            end
            root_feed <= root_pick;
            if (root_pick)
                root_skip[root_beam[1:0]] <= root_norm[16:0] == 17'd0;
            if (root_valid)
                root_out_beam <= root_out_beam + 2'd1;
        end
    end

    always @(posedge clk) begin
        root_input <= root_norm;
    end

    inv_sqrt u_inv_sqrt (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(root_feed),
        .in_f(root_input),
        .out_valid(root_valid),
        .out_f(root_value)
    );

    // accumulator writes
    // Sources never meet on one register: the sum lands seven cycles after
    // its op, a preload only where the chain has been read out, the steering
    // vector before the ops start, and the root long after the last norm
    // update.
    wire        preload;
    wire [2:0]  preload_index;

    assign preload = f_valid && f_preload;
    assign preload_index = {f_beam, f_part};

    genvar entry;
    generate
        for (entry = 0; entry < 12; entry = entry + 1) begin : accumulator
            localparam [3:0] INDEX = entry;

            reg  [25:0] value;
            wire        from_sum;

            assign from_sum = a3_valid && a3_acc == INDEX;
            assign acc_value[entry] = value;

            if (entry < 8) begin : chain
                wire from_preload;
                wire from_steer;

                assign from_preload = preload && preload_index == INDEX[2:0];
                assign from_steer = cb_valid_3 && cb_index_3[4:3] == INDEX[2:1] && cb_index_3[2:0] == 3'd0;

                always @(posedge clk) begin
                    if (from_sum)
                        value <= sum;
                    else if (from_preload)
                        value <= read_value;
                    else if (from_steer)
                        value <= INDEX[0] ? steer_imag : steer_real;
                end
            end else begin : norm
                wire from_root;
                wire from_square;

                assign from_root = root_valid && root_out_beam == INDEX[1:0] && !root_skip[INDEX[1:0]];
                assign from_square = x_valid && x_kind == USE_SQUARE && x_beam == INDEX[1:0];

                always @(posedge clk) begin
                    if (seq_start)
                        value <= 26'd0;
                    else if (from_sum)
                        value <= sum;
                    else if (from_root)
                        value <= {1'b0, root_value};
                    else if (from_square)
                        value <= product;
                end
            end
        end
    endgenerate

    // block exponent of each beam as the scaled weights come out
    reg         run_any;
    reg  [9:0]  run_max;
    wire        x_nonzero;
    wire [9:0]  x_exponent;
    wire        larger;
    wire        next_any;
    wire [9:0]  next_max;
    reg         close;
    reg         close_any;
    reg  [9:0]  close_max;
    reg  [1:0]  close_beam;

    assign x_nonzero = product[16:0] != 17'd0;
    assign x_exponent = {product[24], product[24], product[24:17]} + 10'd17;
    assign larger = !run_any || $signed(x_exponent) > $signed(run_max);
    assign next_any = run_any || x_nonzero;
    assign next_max = x_nonzero && larger ? x_exponent : run_max;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_any <= 1'b0;
            close <= 1'b0;
        end else begin
            close <= x_valid && x_final && x_final_last && !abort;
            if (abort || begin_solve)
                run_any <= 1'b0;
            else if (x_valid && x_final)
                run_any <= next_any && !x_final_last;
        end
    end

    always @(posedge clk) begin
        if (x_valid && x_final)
            run_max <= next_max;
        close_any <= next_any;
        close_max <= next_max;
        close_beam <= x_beam;
    end

    // e = max(e_max, OUT_SHIFT - 31), then s = OUT_SHIFT - e, 0 with the flag
    wire [9:0] floor_exponent;
    wire [9:0] exponent;
    reg        limit;
    reg  [1:0] limit_beam;
    wire [9:0] shift_wide;
    reg  [9:0] beam_exponent [0:3];
    reg  [4:0] beam_shift_value [0:3];
    reg  [3:0] exponent_ready;

    assign floor_exponent = {5'd0, nominal_shift} - 10'd31;
    assign exponent = !close_any ? 10'd0 :
                      $signed(close_max) > $signed(floor_exponent) ? close_max : floor_exponent;
    assign shift_wide = {5'd0, nominal_shift} - beam_exponent[limit_beam];
    assign shifts = {beam_shift_value[3], beam_shift_value[2], beam_shift_value[1], beam_shift_value[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            limit <= 1'b0;
            exponent_ready <= 4'd0;
            shift_limit <= 1'b0;
        end else begin
            limit <= close && !abort;
            shift_limit <= limit && shift_wide[9] && !abort;
            if (abort || begin_solve)
                exponent_ready <= 4'd0;
            else if (limit)
                exponent_ready[limit_beam] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        limit_beam <= close_beam;
        if (close)
            beam_exponent[close_beam] <= exponent;
        if (limit)
            beam_shift_value[limit_beam] <= shift_wide[9] ? 5'd0 : shift_wide[4:0];
    end

    // weight output: antennas 0 to 7 to the weights SRAM and the bus, then
    // the shift at bus address 8
    // A weight is read from the store only in a cycle whose op leaves the
    // read port free, and only under the weights SRAM grant.
    reg         out_on;
    reg  [1:0]  out_beam;
    reg  [3:0]  out_antenna;
    wire        out_ready;
    wire        out_shift_word;
    reg         o1_word;
    reg         o1_shift;
    reg  [1:0]  o1_beam;
    reg  [2:0]  o1_antenna;
    reg  [25:0] o1_real;
    reg  [25:0] o1_imag;
    reg         o2_word;
    reg         o2_shift;
    reg  [1:0]  o2_beam;
    reg  [2:0]  o2_antenna;
    wire [15:0] fixed_real;
    wire [15:0] fixed_imag;
    reg         last_word;

    assign out_ready = out_on && exponent_ready[out_beam];
    assign out_read = out_ready && !out_antenna[3] && !port_op && wt_gnt;
    assign out_shift_word = out_ready && out_antenna[3];
    assign out_index = {out_beam, out_antenna[2:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_on <= 1'b0;
            out_beam <= 2'd0;
            out_antenna <= 4'd0;
            o1_word <= 1'b0;
            o1_shift <= 1'b0;
            o2_word <= 1'b0;
            o2_shift <= 1'b0;
            wt_req <= 1'b0;
            wl_pending <= 1'b0;
        end else if (abort) begin
            out_on <= 1'b0;
            o1_word <= 1'b0;
            o1_shift <= 1'b0;
            o2_word <= 1'b0;
            o2_shift <= 1'b0;
            wt_req <= 1'b0;
            wl_pending <= 1'b0;
        end else begin
            o1_word <= out_read;
            o1_shift <= out_shift_word;
            o2_word <= o1_word;
            o2_shift <= o1_shift;
            if (begin_solve) begin
                out_on <= 1'b0;
                out_beam <= 2'd0;
                out_antenna <= 4'd0;
            end else if (s2_valid && s2_square && s2_beam == 2'd0) begin
                out_on <= 1'b1;
                wt_req <= 1'b1;
                wl_pending <= 1'b1;
            end
            if (out_read)
                out_antenna <= out_antenna + 4'd1;
            if (out_shift_word) begin
                out_antenna <= 4'd0;
                out_beam <= out_beam + 2'd1;
                if (out_beam == 2'd3)
                    out_on <= 1'b0;
            end
            if (o2_shift && o2_beam == 2'd3)
                wl_pending <= 1'b0;
            if (wt_en && wt_addr[4:0] == 5'd31)
                wt_req <= 1'b0;
        end
    end

    always @(posedge clk) begin
        o1_beam <= out_beam;
        o1_antenna <= out_antenna[2:0];
        o2_beam <= o1_beam;
        o2_antenna <= o1_antenna;
        if (out_read) begin
            o1_real <= read_real;
            o1_imag <= read_imag;
        end
    end

    fp_to_fixed u_fix_real (
        .clk(clk),
        .value(o1_real),
        .exponent(beam_exponent[o1_beam]),
        .negate(1'b0),
        .result(fixed_real)
    );

    fp_to_fixed u_fix_imag (
        .clk(clk),
        .value(o1_imag),
        .exponent(beam_exponent[o1_beam]),
        .negate(1'b1),
        .result(fixed_imag)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wl_valid <= 4'd0;
            wt_en <= 1'b0;
            last_word <= 1'b0;
        end else begin
            wl_valid <= (o2_word || o2_shift) && !abort ? 4'd1 << o2_beam : 4'd0;
            wt_en <= o2_word && !abort;
            last_word <= o2_shift && o2_beam == 2'd3 && !abort;
        end
    end

    always @(posedge clk) begin
        wl_addr <= o2_shift ? 4'd8 : {1'b0, o2_antenna};
        wl_data <= o2_shift ? {27'd0, beam_shift_value[o2_beam]} : {fixed_imag, fixed_real};
        wt_addr <= {symbol, o2_beam, o2_antenna};
    end

    assign wt_wdata = wl_data;
    assign finish = last_word;

    // shadow bank flags
    // A beam is flagged one cycle after its shift word leaves, and every
    // flag drops with the first word of a solve, so a swap never mixes
    // solves or overtakes a word.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            shadow_complete <= 4'd0;
        else if (abort)
            shadow_complete <= 4'd0;
        else if (o2_word && o2_beam == 2'd0 && o2_antenna == 3'd0)
            shadow_complete <= 4'd0;
        else
            shadow_complete <= (swap_sent ? 4'd0 : shadow_complete) | (wl_addr == 4'd8 ? wl_valid : 4'd0);
    end

endmodule
