module glue_b_tb;

    reg clk;
    reg rst_n;
    reg test_mode;

    initial clk = 1'b0;
    always #5 clk = !clk;

    integer cycle;

    initial cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // results by check
    integer passed;
    integer failed;

    initial begin
        passed = 0;
        failed = 0;
    end

    task report;
        input [8*40-1:0] name;
        input integer errors;
        begin
            if (errors == 0) begin
                passed = passed + 1;
                $display("pass  %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL  %0s (%0d errors)", name, errors);
            end
        end
    endtask

    // bist controller
    reg          bist_start;
    wire         bist_busy;
    wire         bist_done;
    wire         bist_done_flag;
    wire [9:0]   bist_fail;
    wire [15:0]  bist_cycles;
    wire         b_sel;
    wire         b512_en0;
    wire         b512_we0;
    wire         b512_en1;
    wire [8:0]   b512_addr;
    wire [31:0]  b512_wdata;
    wire         b256_en0;
    wire         b256_we0;
    wire         b256_en1;
    wire [7:0]   b256_addr;
    wire [31:0]  b256_wdata;
    wire [159:0] b_rdata0;
    wire [159:0] b_rdata1;

    mbist u_mbist (
        .clk(clk),
        .rst_n(rst_n),
        .start(bist_start),
        .busy(bist_busy),
        .done(bist_done),
        .done_flag(bist_done_flag),
        .fail(bist_fail),
        .cycles(bist_cycles),
        .b_sel(b_sel),
        .b512_en0(b512_en0),
        .b512_we0(b512_we0),
        .b512_en1(b512_en1),
        .b512_addr(b512_addr),
        .b512_wdata(b512_wdata),
        .b256_en0(b256_en0),
        .b256_we0(b256_we0),
        .b256_en1(b256_en1),
        .b256_addr(b256_addr),
        .b256_wdata(b256_wdata),
        .b_rdata0(b_rdata0),
        .b_rdata1(b_rdata1)
    );

    // window 0 function port, driven by the bench
    reg         win_en;
    reg         win_we;
    reg  [8:0]  win_addr;
    reg  [31:0] win_wdata;
    wire [31:0] win_rdata;
    wire [31:0] idle_rdata1;
    wire [31:0] idle_rdata2;
    wire [31:0] idle_rdata4;

    sram_collar #(.AW(9)) u_window0 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .f_en(win_en),
        .f_we(win_we),
        .f_addr(win_addr),
        .f_wdata(win_wdata),
        .f_rdata(win_rdata),
        .b_sel(b_sel),
        .b_en0(b512_en0),
        .b_we0(b512_we0),
        .b_addr0(b512_addr),
        .b_wdata0(b512_wdata),
        .b_en1(b512_en1),
        .b_addr1(b512_addr),
        .b_rdata0(b_rdata0[31:0]),
        .b_rdata1(b_rdata1[31:0])
    );

    sram_collar #(.AW(9)) u_window1 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .f_en(1'b0),
        .f_we(1'b0),
        .f_addr(9'd0),
        .f_wdata(32'd0),
        .f_rdata(idle_rdata1),
        .b_sel(b_sel),
        .b_en0(b512_en0),
        .b_we0(b512_we0),
        .b_addr0(b512_addr),
        .b_wdata0(b512_wdata),
        .b_en1(b512_en1),
        .b_addr1(b512_addr),
        .b_rdata0(b_rdata0[63:32]),
        .b_rdata1(b_rdata1[63:32])
    );

    sram_collar #(.AW(9)) u_window2 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .f_en(1'b0),
        .f_we(1'b0),
        .f_addr(9'd0),
        .f_wdata(32'd0),
        .f_rdata(idle_rdata2),
        .b_sel(b_sel),
        .b_en0(b512_en0),
        .b_we0(b512_we0),
        .b_addr0(b512_addr),
        .b_wdata0(b512_wdata),
        .b_en1(b512_en1),
        .b_addr1(b512_addr),
        .b_rdata0(b_rdata0[95:64]),
        .b_rdata1(b_rdata1[95:64])
    );

    // codebook behind an arbiter
    reg         s_req;
    reg         s_en;
    reg         s_we;
    reg  [7:0]  s_addr;
    reg  [31:0] s_wdata;
    wire        s_gnt;
    reg         r_req;
    reg         r_en;
    reg         r_we;
    reg  [7:0]  r_addr;
    reg  [31:0] r_wdata;
    wire        r_gnt;
    wire        cb_en;
    wire        cb_we;
    wire [7:0]  cb_addr;
    wire [31:0] cb_wdata;
    wire [31:0] cb_rdata;

    mem_arbiter u_codebook_arbiter (
        .clk(clk),
        .rst_n(rst_n),
        .s_req(s_req),
        .s_gnt(s_gnt),
        .s_en(s_en),
        .s_we(s_we),
        .s_addr(s_addr),
        .s_wdata(s_wdata),
        .r_req(r_req),
        .r_gnt(r_gnt),
        .r_en(r_en),
        .r_we(r_we),
        .r_addr(r_addr),
        .r_wdata(r_wdata),
        .f_en(cb_en),
        .f_we(cb_we),
        .f_addr(cb_addr),
        .f_wdata(cb_wdata)
    );

    sram_collar #(.AW(8)) u_codebook (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .f_en(cb_en),
        .f_we(cb_we),
        .f_addr(cb_addr),
        .f_wdata(cb_wdata),
        .f_rdata(cb_rdata),
        .b_sel(b_sel),
        .b_en0(b256_en0),
        .b_we0(b256_we0),
        .b_addr0(b256_addr),
        .b_wdata0(b256_wdata),
        .b_en1(b256_en1),
        .b_addr1(b256_addr),
        .b_rdata0(b_rdata0[127:96]),
        .b_rdata1(b_rdata1[127:96])
    );

    sram_collar #(.AW(8)) u_weights (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .f_en(1'b0),
        .f_we(1'b0),
        .f_addr(8'd0),
        .f_wdata(32'd0),
        .f_rdata(idle_rdata4),
        .b_sel(b_sel),
        .b_en0(b256_en0),
        .b_we0(b256_we0),
        .b_addr0(b256_addr),
        .b_wdata0(b256_wdata),
        .b_en1(b256_en1),
        .b_addr1(b256_addr),
        .b_rdata0(b_rdata0[159:128]),
        .b_rdata1(b_rdata1[159:128])
    );

    // probe collars for test mode, every input driven by the bench
    reg         probe_sel;
    reg         probe_f_en;
    reg         probe_f_we;
    reg  [8:0]  probe_f_addr;
    reg  [31:0] probe_f_wdata;
    reg         probe_en0;
    reg         probe_we0;
    reg  [8:0]  probe_addr0;
    reg  [31:0] probe_wdata0;
    reg         probe_en1;
    reg  [8:0]  probe_addr1;
    wire [31:0] probe9_f_rdata;
    wire [31:0] probe9_rdata0;
    wire [31:0] probe9_rdata1;
    wire [31:0] probe8_f_rdata;
    wire [31:0] probe8_rdata0;
    wire [31:0] probe8_rdata1;

    sram_collar #(.AW(9)) u_probe9 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .f_en(probe_f_en),
        .f_we(probe_f_we),
        .f_addr(probe_f_addr),
        .f_wdata(probe_f_wdata),
        .f_rdata(probe9_f_rdata),
        .b_sel(probe_sel),
        .b_en0(probe_en0),
        .b_we0(probe_we0),
        .b_addr0(probe_addr0),
        .b_wdata0(probe_wdata0),
        .b_en1(probe_en1),
        .b_addr1(probe_addr1),
        .b_rdata0(probe9_rdata0),
        .b_rdata1(probe9_rdata1)
    );

    sram_collar #(.AW(8)) u_probe8 (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .f_en(probe_f_en),
        .f_we(probe_f_we),
        .f_addr(probe_f_addr[7:0]),
        .f_wdata(probe_f_wdata),
        .f_rdata(probe8_f_rdata),
        .b_sel(probe_sel),
        .b_en0(probe_en0),
        .b_we0(probe_we0),
        .b_addr0(probe_addr0[7:0]),
        .b_wdata0(probe_wdata0),
        .b_en1(probe_en1),
        .b_addr1(probe_addr1[7:0]),
        .b_rdata0(probe8_rdata0),
        .b_rdata1(probe8_rdata1)
    );

    // read expectations, checked two cycles after the enable
    reg         win_expect;
    reg  [31:0] win_expect_data;
    reg         cb_expect;
    reg  [31:0] cb_expect_data;
    reg         probe_expect;
    reg  [31:0] probe9_expect_data;
    reg  [31:0] probe8_expect_data;
    reg  [2:0]  expect_valid1;
    reg  [2:0]  expect_valid2;
    reg  [31:0] expect_data1 [0:3];
    reg  [31:0] expect_data2 [0:3];
    integer     latency_errors;
    integer     latency_checks;
    integer     latency_window;
    integer     latency_codebook;
    integer     latency_probe;

    initial begin
        latency_errors = 0;
        latency_checks = 0;
        latency_window = 0;
        latency_codebook = 0;
        latency_probe = 0;
        expect_valid1 = 3'd0;
        expect_valid2 = 3'd0;
    end

    always @(posedge clk) begin
        expect_valid1 <= {probe_expect, cb_expect, win_expect};
        expect_data1[0] <= win_expect_data;
        expect_data1[1] <= cb_expect_data;
        expect_data1[2] <= probe9_expect_data;
        expect_data1[3] <= probe8_expect_data;
        expect_valid2 <= expect_valid1;
        expect_data2[0] <= expect_data1[0];
        expect_data2[1] <= expect_data1[1];
        expect_data2[2] <= expect_data1[2];
        expect_data2[3] <= expect_data1[3];
    end

    always @(negedge clk) begin
        if (expect_valid2[0]) begin
            latency_checks = latency_checks + 1;
            latency_window = latency_window + 1;
            if (win_rdata !== expect_data2[0]) begin
                latency_errors = latency_errors + 1;
                $display("cycle %0d: window0 read %h, expected %h", cycle, win_rdata, expect_data2[0]);
            end
        end
        if (expect_valid2[1]) begin
            latency_checks = latency_checks + 1;
            latency_codebook = latency_codebook + 1;
            if (cb_rdata !== expect_data2[1]) begin
                latency_errors = latency_errors + 1;
                $display("cycle %0d: codebook read %h, expected %h", cycle, cb_rdata, expect_data2[1]);
            end
        end
        if (expect_valid2[2]) begin
            latency_checks = latency_checks + 1;
            latency_probe = latency_probe + 1;
            if (probe9_f_rdata !== expect_data2[2] || probe8_f_rdata !== expect_data2[3]) begin
                latency_errors = latency_errors + 1;
                $display("cycle %0d: probe reads %h %h, expected %h %h", cycle,
                         probe9_f_rdata, probe8_f_rdata, expect_data2[2], expect_data2[3]);
            end
        end
    end

    // grants never overlap, and only the granted side reaches the collar
    integer overlap_errors;
    integer pass_errors;

    initial begin
        overlap_errors = 0;
        pass_errors = 0;
    end

    always @(negedge clk) begin
        if (s_gnt && r_gnt)
            overlap_errors = overlap_errors + 1;
    end

    always @(posedge clk) begin
        if (s_gnt && s_en) begin
            if (cb_en !== 1'b1 || cb_we !== s_we || cb_addr !== s_addr || (s_we && cb_wdata !== s_wdata))
                pass_errors = pass_errors + 1;
        end else if (r_gnt && r_en) begin
            if (cb_en !== 1'b1 || cb_we !== r_we || cb_addr !== r_addr || (r_we && cb_wdata !== r_wdata))
                pass_errors = pass_errors + 1;
        end else if (cb_en !== 1'b0) begin
            pass_errors = pass_errors + 1;
        end
    end

    // March C- and read-port pass, written out element by element
    reg [43:0] sequence512 [0:8191];
    reg [43:0] sequence256 [0:4095];
    integer    sequence_length;

    task add_step;
        input integer depth;
        input         en0;
        input         we0;
        input         en1;
        input integer address;
        input [31:0]  data;
        begin
            if (depth == 512)
                sequence512[sequence_length] = {en0, we0, en1, address[8:0], data};
            else
                sequence256[sequence_length] = {en0, we0, en1, address[8:0], data};
            sequence_length = sequence_length + 1;
        end
    endtask

    function [31:0] address_pattern;
        input integer depth;
        input integer address;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                address_pattern[bit_index] = depth == 512 ? address[bit_index % 9] : address[bit_index % 8];
        end
    endfunction

    task build_sequence;
        input integer depth;
        integer a;
        integer i;
        begin
            sequence_length = 0;
            for (a = 0; a < depth; a = a + 1)
                add_step(depth, 1, 1, 0, a, 32'h0);
            for (a = 0; a < depth; a = a + 1) begin
                add_step(depth, 1, 0, 0, a, 32'h0);
                add_step(depth, 1, 1, 0, a, 32'hffffffff);
            end
            for (a = 0; a < depth; a = a + 1) begin
                add_step(depth, 1, 0, 0, a, 32'hffffffff);
                add_step(depth, 1, 1, 0, a, 32'h0);
            end
            for (i = 0; i < depth; i = i + 1) begin
                a = depth - 1 - i;
                add_step(depth, 1, 0, 0, a, 32'h0);
                add_step(depth, 1, 1, 0, a, 32'hffffffff);
            end
            for (i = 0; i < depth; i = i + 1) begin
                a = depth - 1 - i;
                add_step(depth, 1, 0, 0, a, 32'hffffffff);
                add_step(depth, 1, 1, 0, a, 32'h0);
            end
            for (a = 0; a < depth; a = a + 1)
                add_step(depth, 1, 0, 0, a, 32'h0);
            for (a = 0; a < depth; a = a + 1)
                add_step(depth, 1, 1, 0, a, 32'h55555555);
            for (a = 0; a < depth; a = a + 1)
                add_step(depth, 0, 0, 1, a, 32'h55555555);
            for (a = 0; a < depth; a = a + 1)
                add_step(depth, 1, 1, 0, a, 32'haaaaaaaa);
            for (a = 0; a < depth; a = a + 1)
                add_step(depth, 0, 0, 1, a, 32'haaaaaaaa);
            for (i = 0; i < depth; i = i + 1) begin
                a = depth - 1 - i;
                add_step(depth, 1, 1, 0, a, address_pattern(depth, a));
            end
            for (i = 0; i < depth; i = i + 1) begin
                a = depth - 1 - i;
                add_step(depth, 0, 0, 1, a, address_pattern(depth, a));
            end
        end
    endtask

    // bist operations against the written-out sequence
    integer step512;
    integer step256;
    integer first512;
    integer first256;
    integer last512;
    integer last256;
    integer sequence_errors;

    task compare_step;
        input [43:0]  want;
        input         en0;
        input         we0;
        input         en1;
        input [8:0]   address;
        input [31:0]  data;
        input integer depth;
        input integer step;
        begin
            // write data is compared on writes only
            if (want[43:41] !== {en0, we0, en1} || want[40:32] !== address
                || (we0 && want[31:0] !== data)) begin
                sequence_errors = sequence_errors + 1;
                if (sequence_errors < 10)
                    $display("cycle %0d: depth %0d step %0d got %b%b%b %h %h, expected %b %h %h", cycle, depth, step,
                             en0, we0, en1, address, data, want[43:41], want[40:32], want[31:0]);
            end
        end
    endtask

    always @(negedge clk) begin
        if (b512_en0 || b512_en1) begin
            if (step512 == 0)
                first512 = cycle;
            if (step512 < 8192 && cycle - first512 == step512)
                compare_step(sequence512[step512], b512_en0, b512_we0, b512_en1, b512_addr, b512_wdata, 512, step512);
            else
                sequence_errors = sequence_errors + 1;
            step512 = step512 + 1;
            last512 = cycle;
        end
        if (b256_en0 || b256_en1) begin
            if (step256 == 0)
                first256 = cycle;
            if (step256 < 4096 && cycle - first256 == step256)
                compare_step(sequence256[step256], b256_en0, b256_we0, b256_en1, {1'b0, b256_addr}, b256_wdata, 256, step256);
            else
                sequence_errors = sequence_errors + 1;
            step256 = step256 + 1;
            last256 = cycle;
        end
    end

    // stimulus helpers, all driven just after the rising edge
    task idle_all;
        begin
            win_en = 1'b0;
            win_we = 1'b0;
            win_expect = 1'b0;
            s_en = 1'b0;
            s_we = 1'b0;
            r_en = 1'b0;
            r_we = 1'b0;
            cb_expect = 1'b0;
            probe_f_en = 1'b0;
            probe_f_we = 1'b0;
            probe_en0 = 1'b0;
            probe_we0 = 1'b0;
            probe_en1 = 1'b0;
            probe_expect = 1'b0;
        end
    endtask

    task next_cycle;
        begin
            @(negedge clk);
            idle_all;
        end
    endtask

    task window_write;
        input [8:0]  address;
        input [31:0] data;
        begin
            win_en = 1'b1;
            win_we = 1'b1;
            win_addr = address;
            win_wdata = data;
        end
    endtask

    task window_read;
        input [8:0]  address;
        input [31:0] data;
        begin
            win_en = 1'b1;
            win_we = 1'b0;
            win_addr = address;
            win_wdata = $random;
            win_expect = 1'b1;
            win_expect_data = data;
        end
    endtask

    task solver_access;
        input        we;
        input [7:0]  address;
        input [31:0] data;
        input        expect_read;
        begin
            s_en = 1'b1;
            s_we = we;
            s_addr = address;
            s_wdata = data;
            cb_expect = expect_read;
            cb_expect_data = data;
        end
    endtask

    task ring_access;
        input        we;
        input [7:0]  address;
        input [31:0] data;
        input        expect_read;
        begin
            r_en = 1'b1;
            r_we = we;
            r_addr = address;
            r_wdata = data;
            cb_expect = expect_read;
            cb_expect_data = data;
        end
    endtask

    // expected test-mode observation
    reg         probe_model_sel;
    reg  [31:0] observe9_0;
    reg  [31:0] observe9_1;
    reg  [31:0] observe8_0;
    reg  [31:0] observe8_1;
    reg         observe_check;
    integer     observe_errors;
    integer     observe_checks;

    initial begin
        observe_errors = 0;
        observe_checks = 0;
        observe_check = 1'b0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            probe_model_sel <= 1'b0;
        else
            probe_model_sel <= probe_sel;
    end

    reg        sel_en0;
    reg        sel_we0;
    reg [8:0]  sel_addr0;
    reg [31:0] sel_din0;
    reg        sel_en1;

    always @(posedge clk) begin
        sel_en0 = probe_model_sel ? probe_en0 : probe_f_en;
        sel_we0 = probe_model_sel ? probe_we0 : probe_f_we;
        sel_addr0 = probe_model_sel ? probe_addr0 : probe_f_addr;
        sel_din0 = probe_model_sel ? probe_wdata0 : probe_f_wdata;
        sel_en1 = probe_model_sel & probe_en1;
        observe9_0 <= sel_din0 ^ {sel_we0, sel_en0, 21'd0, sel_addr0};
        observe9_1 <= {sel_en1, 22'd0, probe_addr1};
        observe8_0 <= sel_din0 ^ {sel_we0, sel_en0, 22'd0, sel_addr0[7:0]};
        observe8_1 <= {sel_en1, 23'd0, probe_addr1[7:0]};
        observe_check <= test_mode;
    end

    always @(negedge clk) begin
        if (observe_check) begin
            observe_checks = observe_checks + 1;
            if (probe9_f_rdata !== observe9_0 || probe9_rdata0 !== observe9_0 || probe9_rdata1 !== observe9_1
                || probe8_f_rdata !== observe8_0 || probe8_rdata0 !== observe8_0 || probe8_rdata1 !== observe8_1) begin
                observe_errors = observe_errors + 1;
                if (observe_errors < 10)
                    $display("cycle %0d: observation %h %h %h %h, expected %h %h %h %h", cycle,
                             probe9_rdata0, probe9_rdata1, probe8_rdata0, probe8_rdata1,
                             observe9_0, observe9_1, observe8_0, observe8_1);
            end
        end
    end

    // macro selects: both ports off in test mode, port 1 off outside bist
    wire [6:0] pin_csb0 = {u_probe8.memory.u_sram.csb0, u_probe9.memory.u_sram.csb0,
                           u_weights.memory.u_sram.csb0, u_codebook.memory.u_sram.csb0,
                           u_window2.memory.u_sram.csb0, u_window1.memory.u_sram.csb0,
                           u_window0.memory.u_sram.csb0};
    wire [6:0] pin_csb1 = {u_probe8.memory.u_sram.csb1, u_probe9.memory.u_sram.csb1,
                           u_weights.memory.u_sram.csb1, u_codebook.memory.u_sram.csb1,
                           u_window2.memory.u_sram.csb1, u_window1.memory.u_sram.csb1,
                           u_window0.memory.u_sram.csb1};
    wire [6:0] pin_sel = {u_probe8.bist_sel, u_probe9.bist_sel, u_weights.bist_sel, u_codebook.bist_sel,
                          u_window2.bist_sel, u_window1.bist_sel, u_window0.bist_sel};
    integer deselect_errors;
    integer deselect_checks;

    initial begin
        deselect_errors = 0;
        deselect_checks = 0;
    end

    always @(posedge clk) begin
        if (test_mode) begin
            deselect_checks = deselect_checks + 1;
            if (pin_csb0 !== 7'h7f || pin_csb1 !== 7'h7f)
                deselect_errors = deselect_errors + 1;
        end
        if ((pin_csb1 | pin_sel) !== 7'h7f)
            deselect_errors = deselect_errors + 1;
    end

    // one bist run, checked against the written-out sequences
    integer run_errors;
    integer run_busy_cycles;
    integer done_pulses;
    integer run_start;
    reg     saw_done;

    // The collars must be selected on every bist operation and released
    // whenever busy is low. The select itself is high from the first busy
    // cycle through the cycle that presents the last operation.
    wire [4:0] collar_sel = {u_weights.bist_sel, u_codebook.bist_sel, u_window2.bist_sel,
                             u_window1.bist_sel, u_window0.bist_sel};
    integer select_errors;
    integer select_cycles;

    always @(negedge clk) begin
        if (bist_busy)
            run_busy_cycles = run_busy_cycles + 1;
        if (bist_done)
            done_pulses = done_pulses + 1;
        if (b_sel)
            select_cycles = select_cycles + 1;
        if ((b512_en0 || b512_en1 || b256_en0 || b256_en1) && collar_sel !== 5'b11111)
            select_errors = select_errors + 1;
        if (!bist_busy && collar_sel !== 5'b00000)
            select_errors = select_errors + 1;
    end

    task bist_run;
        input [9:0] expect_fail;
        input       poke_start;
        begin
            step512 = 0;
            step256 = 0;
            sequence_errors = 0;
            run_errors = 0;
            run_busy_cycles = 0;
            done_pulses = 0;
            select_cycles = 0;
            @(negedge clk);
            bist_start = 1'b1;
            run_start = cycle + 1;
            @(negedge clk);
            bist_start = 1'b0;
            if (!bist_busy || bist_done_flag || bist_fail !== 10'd0 || !b_sel)
                run_errors = run_errors + 1;
            saw_done = 1'b0;
            while (!saw_done) begin
                @(negedge clk);
                if (cycle - run_start > 12000) begin
                    $display("cycle %0d: bist run does not end", cycle);
                    run_errors = run_errors + 1;
                    saw_done = 1'b1;
                end
                bist_start = poke_start && cycle == run_start + 3000;
                if (bist_done) begin
                    saw_done = 1'b1;
                    if (bist_busy || !bist_done_flag || b_sel)
                        run_errors = run_errors + 1;
                end else if (!bist_busy) begin
                    run_errors = run_errors + 1;
                    saw_done = 1'b1;
                end
            end

            // function write in the cycle where busy has fallen, read back
            win_en = 1'b1;
            win_we = 1'b1;
            win_addr = 9'h0a5;
            win_wdata = 32'h600dcafe;
            @(negedge clk);
            win_we = 1'b0;
            @(negedge clk);
            win_en = 1'b0;
            @(negedge clk);
            if (win_rdata !== 32'h600dcafe || bist_done || !bist_done_flag)
                run_errors = run_errors + 1;

            $display("bist run: %0d cycles, busy %0d cycles, fail %b, %0d done pulses",
                     bist_cycles, run_busy_cycles, bist_fail, done_pulses);
            $display("bist ops: 512-word %0d in cycles %0d to %0d, 256-word %0d in cycles %0d to %0d",
                     step512, first512 - run_start, last512 - run_start,
                     step256, first256 - run_start, last256 - run_start);
            report("bist sequence 512 words", sequence_errors + (step512 != 8192));
            report("bist sequence 256 words", (step256 != 4096) + (last256 - first256 != 4095));
            report("bist handshake, port hand-back", run_errors + (done_pulses != 1));
            report("bist select window", select_cycles != last512 - run_start + 1);
            report("bist cycles register", (bist_cycles != run_busy_cycles) + (bist_cycles != 16 * 512 + 3));
            report("bist cycles under 10000", bist_cycles >= 10000);
            report("bist fail bits", bist_fail !== expect_fail);
        end
    endtask

    // watchdog
    initial begin
        #400000;
        $display("FAIL  watchdog, bench stopped at cycle %0d", cycle);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

    // scenario
    reg [9:0] expect_fail;
    integer   i;
    integer   errors;
    reg [31:0] word;
    reg [31:0] prefill [0:15];

    initial begin
        if (!$value$plusargs("expect_fail=%h", expect_fail))
            expect_fail = 10'd0;

        build_sequence(512);
        build_sequence(256);

        rst_n = 1'b0;
        test_mode = 1'b0;
        bist_start = 1'b0;
        s_req = 1'b0;
        r_req = 1'b0;
        probe_sel = 1'b0;
        win_addr = 9'd0;
        win_wdata = 32'd0;
        probe_f_addr = 9'd0;
        probe_f_wdata = 32'd0;
        probe_addr0 = 9'd0;
        probe_wdata0 = 32'd0;
        probe_addr1 = 9'd0;
        s_addr = 8'd0;
        s_wdata = 32'd0;
        r_addr = 8'd0;
        r_wdata = 32'd0;
        win_expect_data = 32'd0;
        cb_expect_data = 32'd0;
        probe9_expect_data = 32'd0;
        probe8_expect_data = 32'd0;
        idle_all;
        step512 = 0;
        step256 = 0;
        sequence_errors = 0;
        select_errors = 0;
        select_cycles = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) next_cycle;

        // window function port: writes, back-to-back reads, read after write
        for (i = 0; i < 8; i = i + 1) begin
            window_write(9'h100 + i * 37, 32'hc0de0000 + i * 32'h01010101);
            next_cycle;
        end
        for (i = 0; i < 8; i = i + 1) begin
            window_read(9'h100 + i * 37, 32'hc0de0000 + i * 32'h01010101);
            next_cycle;
        end
        window_write(9'h1ff, 32'h12345678);
        next_cycle;
        window_read(9'h1ff, 32'h12345678);
        next_cycle;
        window_write(9'h1ff, 32'h9abcdef0);
        next_cycle;
        window_read(9'h1ff, 32'h9abcdef0);
        next_cycle;
        window_read(9'h100, 32'hc0de0000);
        next_cycle;
        repeat (4) next_cycle;

        // arbiter: both request at once, the solver wins and keeps the grant
        s_req = 1'b1;
        r_req = 1'b1;
        next_cycle;
        errors = 0;
        errors = errors + (s_gnt !== 1'b1) + (r_gnt !== 1'b0);
        report("arbiter solver first", errors);

        errors = 0;
        for (i = 0; i < 4; i = i + 1) begin
            solver_access(1'b1, 8'h10 + i, 32'h50000000 + i, 1'b0);
            ring_access(1'b1, 8'h10 + i, 32'hdead0000 + i, 1'b0);
            next_cycle;
            errors = errors + (s_gnt !== 1'b1) + (r_gnt !== 1'b0);
        end
        for (i = 0; i < 4; i = i + 1) begin
            solver_access(1'b0, 8'h10 + i, 32'h50000000 + i, 1'b1);
            next_cycle;
            errors = errors + (s_gnt !== 1'b1) + (r_gnt !== 1'b0);
        end

        // ring enables while the solver holds the grant but is idle
        for (i = 0; i < 2; i = i + 1) begin
            ring_access(i, 8'h11, 32'hdead0011, 1'b0);
            next_cycle;
            errors = errors + (s_gnt !== 1'b1) + (r_gnt !== 1'b0);
        end
        report("arbiter solver holds", errors);

        // solver releases, the waiting ring takes over and keeps it
        errors = 0;
        s_req = 1'b0;
        next_cycle;
        errors = errors + (s_gnt !== 1'b0) + (r_gnt !== 1'b1);
        s_req = 1'b1;
        for (i = 0; i < 8; i = i + 1) begin
            ring_access(1'b1, 8'h20 + i, 32'h0000a000 + i, 1'b0);
            solver_access(1'b1, 8'h20 + i, 32'hbad00000 + i, 1'b0);
            next_cycle;
            errors = errors + (s_gnt !== 1'b0) + (r_gnt !== 1'b1);
        end
        for (i = 0; i < 4; i = i + 1) begin
            ring_access(1'b0, 8'h20 + i, 32'h0000a000 + i, 1'b1);
            next_cycle;
            errors = errors + (s_gnt !== 1'b0) + (r_gnt !== 1'b1);
        end
        report("arbiter ring holds", errors);

        errors = 0;
        r_req = 1'b0;
        next_cycle;
        errors = errors + (s_gnt !== 1'b1) + (r_gnt !== 1'b0);
        for (i = 0; i < 8; i = i + 1) begin
            solver_access(1'b0, 8'h20 + i, 32'h0000a000 + i, 1'b1);
            next_cycle;
        end
        for (i = 0; i < 4; i = i + 1) begin
            solver_access(1'b0, 8'h10 + i, 32'h50000000 + i, 1'b1);
            next_cycle;
        end
        s_req = 1'b0;
        next_cycle;
        errors = errors + (s_gnt !== 1'b0) + (r_gnt !== 1'b0);

        // a lone ring request is granted at the next edge, and an early
        // enable is ignored
        r_req = 1'b1;
        ring_access(1'b1, 8'h12, 32'hdead0012, 1'b0);
        next_cycle;
        errors = errors + (s_gnt !== 1'b0) + (r_gnt !== 1'b1);
        ring_access(1'b0, 8'h13, 32'h50000003, 1'b1);
        next_cycle;
        ring_access(1'b0, 8'h12, 32'h50000002, 1'b1);
        next_cycle;
        r_req = 1'b0;
        next_cycle;
        errors = errors + (s_gnt !== 1'b0) + (r_gnt !== 1'b0);
        report("arbiter release and hand-over", errors);
        repeat (3) next_cycle;

        // probe collars: prefill through the function port
        for (i = 0; i < 16; i = i + 1) begin
            prefill[i] = $random;
            probe_f_en = 1'b1;
            probe_f_we = 1'b1;
            probe_f_addr = i;
            probe_f_wdata = prefill[i];
            next_cycle;
        end

        // test mode: random traffic on both sides, observed in the captures
        test_mode = 1'b1;
        for (i = 0; i < 200; i = i + 1) begin
            @(negedge clk);
            probe_sel = $random;
            probe_f_en = $random;
            probe_f_we = $random;
            probe_f_addr = $random & 9'h10f;
            probe_f_wdata = $random;
            probe_en0 = $random;
            probe_we0 = $random;
            probe_addr0 = $random & 9'h10f;
            probe_wdata0 = $random;
            probe_en1 = $random;
            probe_addr1 = $random;
        end
        next_cycle;
        test_mode = 1'b0;
        probe_sel = 1'b0;
        next_cycle;
        next_cycle;
        report("test-mode observation", observe_errors + (observe_checks < 190));
        report("test-mode deselect at the macro pins", deselect_errors + (deselect_checks < 190));

        // the macros were deselected in test mode, so the prefill is intact
        for (i = 0; i < 16; i = i + 1) begin
            probe_f_en = 1'b1;
            probe_f_we = 1'b0;
            probe_f_addr = i;
            probe_expect = 1'b1;
            probe9_expect_data = prefill[i];
            probe8_expect_data = prefill[i];
            next_cycle;
        end
        repeat (3) next_cycle;

        // probe port 1 under bist select
        probe_sel = 1'b1;
        next_cycle;
        next_cycle;
        errors = 0;
        for (i = 0; i < 4; i = i + 1) begin
            probe_en1 = 1'b1;
            probe_addr1 = i;
            next_cycle;
            next_cycle;
            errors = errors + (probe9_rdata1 !== prefill[i]) + (probe8_rdata1 !== prefill[i]);
        end
        probe_sel = 1'b0;
        next_cycle;
        report("collar port 1 read latency", errors);

        // bist, twice, the second with a start pulse in the middle of the run
        bist_run(expect_fail, 1'b0);

        bist_run(expect_fail, 1'b1);

        repeat (4) next_cycle;
        report("collar read latency", latency_errors + (latency_window != 11) + (latency_codebook != 22)
                                      + (latency_probe != 16));
        report("arbiter grants exclusive", overlap_errors);
        report("arbiter passes the granted access only", pass_errors);
        report("collars selected exactly for bist", select_errors);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
