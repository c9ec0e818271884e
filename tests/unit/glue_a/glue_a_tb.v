`timescale 1ns / 1ps

module glue_a_tb;

    // clock
    // Posedge m is at 10m - 5 ns, and cycle m runs from posedge m to
    // posedge m + 1, so a negedge at 10m ns lies in cycle m.
    reg clk;
    reg rst_n;

    initial clk = 1'b0;
    always #5 clk = !clk;

    function integer now_cycle;
        input dummy;
        begin
            now_cycle = ($time + 5) / 10;
        end
    endfunction

    // results
    integer passed;
    integer failed;

    task check;
        input       condition;
        input [8*72-1:0] message;
        begin
            if (condition)
                passed = passed + 1;
            else begin
                failed = failed + 1;
                if (failed <= 40)
                    $display("FAIL cycle %0d: %0s", now_cycle(0), message);
            end
        end
    endtask

    // planted faults, each of which must be reported
    // 1 expects the partition gates to close after 11 quiet cycles
    // 2 expects the swap marker one cycle later at t3
    // 3 expects the rebuild to replay newest first
    // 4 delays the window read data by one more cycle
    // 5 expects one offer in SNAP_DECIM vectors
    // 6 expects the broadcast gate to close after 2 quiet cycles
    // 7 expects the memory, bist and register file enables one cycle early
    integer plant;

    // assertions that hold on every cycle count once at the end
    integer assert_hits [0:24];
    integer assert_fails [0:24];

    task assertion;
        input integer     index;
        input             condition;
        input [8*72-1:0]  message;
        begin
            assert_hits[index] = assert_hits[index] + 1;
            if (!condition) begin
                assert_fails[index] = assert_fails[index] + 1;
                if (assert_fails[index] <= 5)
                    $display("FAIL cycle %0d: %0s", now_cycle(0), message);
            end
        end
    endtask

    // ports and ring-side controls
    reg        samp_valid;
    reg        samp_first;
    reg [47:0] samp_data;
    reg        sym_strobe;
    reg [1:0]  slot_type;
    reg        snap_en;
    reg [7:0]  decim;
    reg [15:0] rebuild_period;
    reg        window_clear;
    reg        rebuild_cmd;
    reg        bist_busy;
    reg        bist_end;
    reg        solve_enable;
    reg        codebook_valid;

    // other sources of the gate enables, from the port and ring models
    // below, which start new accesses only while noise is on
    wire       memory_request;
    reg        bist_start;
    wire       bus_req;
    wire       bus_busy;
    reg        noise;

    // solver model outputs
    reg  [3:0]  wl_valid;
    reg  [3:0]  wl_addr;
    reg  [31:0] wl_data;
    reg         wl_pending;
    reg  [3:0]  model_complete;
    reg         model_busy;
    reg         copy_req;
    reg         solve_done;

    // qr model outputs
    reg  qr_ready_reg;
    reg  qr_stall;
    wire qr_ready;
    reg  qr_empty;
    reg  qr_clear_done;
    reg  qr_clamp;

    assign qr_ready = qr_ready_reg && !qr_stall;

    // capture
    wire        t1_valid;
    wire        t1_first;
    wire [47:0] t1_data;
    wire        t1_strobe;
    wire [1:0]  t1_slot;
    wire        t1_swap;
    wire [3:0]  t3_valid;
    wire [3:0]  t3_first;
    wire [3:0]  t3_swap;
    wire [47:0] t3_data0;
    wire [47:0] t3_data1;
    wire [47:0] t3_data2;
    wire [47:0] t3_data3;
    wire [3:0]  t3_wload_valid;
    wire [3:0]  t3_wload_addr0;
    wire [3:0]  t3_wload_addr1;
    wire [3:0]  t3_wload_addr2;
    wire [3:0]  t3_wload_addr3;
    wire [31:0] t3_wload_data0;
    wire [31:0] t3_wload_data1;
    wire [31:0] t3_wload_data2;
    wire [31:0] t3_wload_data3;

    wire gclk_broadcast;

    capture u_capture (
        .clk            (clk),
        .broadcast_clk  (gclk_broadcast),
        .rst_n          (rst_n),
        .samp_valid     (samp_valid),
        .samp_first     (samp_first),
        .samp_data      (samp_data),
        .sym_strobe     (sym_strobe),
        .slot_type      (slot_type),
        .t1_valid       (t1_valid),
        .t1_first       (t1_first),
        .t1_data        (t1_data),
        .t1_strobe      (t1_strobe),
        .t1_slot        (t1_slot),
        .t1_swap        (t1_swap),
        .wl_valid       (wl_valid),
        .wl_addr        (wl_addr),
        .wl_data        (wl_data),
        .t3_valid       (t3_valid),
        .t3_first       (t3_first),
        .t3_swap        (t3_swap),
        .t3_data0       (t3_data0),
        .t3_data1       (t3_data1),
        .t3_data2       (t3_data2),
        .t3_data3       (t3_data3),
        .t3_wload_valid (t3_wload_valid),
        .t3_wload_addr0 (t3_wload_addr0),
        .t3_wload_addr1 (t3_wload_addr1),
        .t3_wload_addr2 (t3_wload_addr2),
        .t3_wload_addr3 (t3_wload_addr3),
        .t3_wload_data0 (t3_wload_data0),
        .t3_wload_data1 (t3_wload_data1),
        .t3_wload_data2 (t3_wload_data2),
        .t3_wload_data3 (t3_wload_data3)
    );

    // timing
    wire [1:0] slot_cur;
    wire       strobe;
    wire       swap_sent;
    wire       swap_miss;
    wire       solve_req;
    wire       solver_abort;
    wire       rebuild_window;
    wire [3:0] en_beam;
    wire       en_qr;
    wire       en_solver;
    wire       qr_offer;
    wire       window_busy;
    wire       en_broadcast;
    wire       en_out;
    wire       en_memory;
    wire       en_bist;
    wire       en_registers;

    timing u_timing (
        .clk             (clk),
        .rst_n           (rst_n),
        .t1_valid        (t1_valid),
        .t1_strobe       (t1_strobe),
        .t1_slot         (t1_slot),
        .shadow_complete (model_complete),
        .bist_busy       (bist_busy),
        .solve_enable    (solve_enable),
        .codebook_valid  (codebook_valid),
        .slot_cur        (slot_cur),
        .strobe          (strobe),
        .t1_swap         (t1_swap),
        .swap_sent       (swap_sent),
        .swap_miss       (swap_miss),
        .solve_req       (solve_req),
        .solver_abort    (solver_abort),
        .rebuild_window  (rebuild_window),
        .wl_valid        (wl_valid),
        .wl_pending      (wl_pending),
        .qr_busy         (!qr_empty || qr_offer),
        .solver_busy     (model_busy),
        .en_beam         (en_beam),
        .en_qr           (en_qr),
        .en_solver       (en_solver),
        .samp_valid      (samp_valid),
        .sym_strobe      (sym_strobe),
        .window_busy     (window_busy),
        .memory_request  (memory_request),
        .bist_start      (bist_start),
        .bus_req         (bus_req),
        .bus_busy        (bus_busy),
        .en_broadcast    (en_broadcast),
        .en_out          (en_out),
        .en_memory       (en_memory),
        .en_bist         (en_bist),
        .en_registers    (en_registers)
    );

    // snapshot
    wire         win_en;
    wire         win_we;
    wire [8:0]   win_addr;
    wire [31:0]  win_wdata0;
    wire [31:0]  win_wdata1;
    wire [31:0]  win_wdata2;
    reg  [31:0]  win_rdata0;
    reg  [31:0]  win_rdata1;
    reg  [31:0]  win_rdata2;
    wire         snap_valid;
    wire [191:0] snap_new;
    wire [191:0] snap_old;
    wire         snap_has_old;
    wire         qr_clear_req;
    wire         accept;
    wire         drop;
    wire         window_full;
    wire [8:0]   written;
    wire [7:0]   slot_ptr;
    wire         rebuild_busy;
    wire         rebuild_pending;
    wire         clear_busy;

    wire gclk_memory;

    snapshot u_snapshot (
        .clk             (clk),
        .vector_clk      (gclk_memory),
        .rst_n           (rst_n),
        .t1_valid        (t1_valid),
        .t1_first        (t1_first),
        .t1_data         (t1_data),
        .slot_cur        (slot_cur),
        .strobe          (strobe),
        .rebuild_window  (rebuild_window),
        .snap_en         (snap_en),
        .decim           (decim),
        .rebuild_period  (rebuild_period),
        .window_clear    (window_clear),
        .rebuild_cmd     (rebuild_cmd),
        .bist_busy       (bist_busy),
        .bist_end        (bist_end),
        .win_en          (win_en),
        .win_we          (win_we),
        .win_addr        (win_addr),
        .win_wdata0      (win_wdata0),
        .win_wdata1      (win_wdata1),
        .win_wdata2      (win_wdata2),
        .win_rdata0      (win_rdata0),
        .win_rdata1      (win_rdata1),
        .win_rdata2      (win_rdata2),
        .snap_valid      (snap_valid),
        .snap_ready      (qr_ready),
        .snap_new        (snap_new),
        .snap_old        (snap_old),
        .snap_has_old    (snap_has_old),
        .qr_clear_req    (qr_clear_req),
        .qr_clear_done   (qr_clear_done),
        .qr_empty        (qr_empty),
        .qr_clamp        (qr_clamp),
        .accept          (accept),
        .drop            (drop),
        .window_full     (window_full),
        .written         (written),
        .slot_ptr        (slot_ptr),
        .rebuild_busy    (rebuild_busy),
        .rebuild_pending (rebuild_pending),
        .clear_busy      (clear_busy),
        .qr_offer        (qr_offer),
        .window_busy     (window_busy)
    );

    // codebook and weights ports
    // Requesters 0 and 1 are the solver and ring sides of the codebook
    // arbiter, 2 and 3 those of the weights arbiter. A requester holds its
    // request over a burst, enables the macro only in granted cycles and
    // drops the request after its last enable.
    reg  [3:0] macro_request;
    reg  [3:0] macro_grant;
    reg  [3:0] macro_fire;
    reg  [3:0] macro_write;
    reg  [3:0] macro_capture;
    wire [3:0] macro_enable;
    integer    burst_left [0:3];
    integer    requester;

    assign macro_enable = macro_request & macro_grant & macro_fire;
    assign memory_request = macro_request != 4'd0 || macro_grant != 4'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_request <= 4'd0;
            macro_grant <= 4'd0;
            macro_fire <= 4'd0;
            macro_write <= 4'd0;
            macro_capture <= 4'd0;
            for (requester = 0; requester < 4; requester = requester + 1)
                burst_left[requester] = 0;
        end else begin
            macro_grant[0] <= macro_request[0] && !(macro_grant[1] && macro_request[1]);
            macro_grant[1] <= macro_request[1] && (macro_grant[1] || !macro_request[0]);
            macro_grant[2] <= macro_request[2] && !(macro_grant[3] && macro_request[3]);
            macro_grant[3] <= macro_request[3] && (macro_grant[3] || !macro_request[2]);
            macro_capture <= macro_enable & ~macro_write;
            macro_fire <= $random;
            macro_write <= $random;
            for (requester = 0; requester < 4; requester = requester + 1) begin
                if (macro_enable[requester])
                    burst_left[requester] = burst_left[requester] - 1;
                if (macro_request[requester]) begin
                    if (burst_left[requester] == 0)
                        macro_request[requester] <= 1'b0;
                end else if (noise && ($random & 127) == 0) begin
                    macro_request[requester] <= 1'b1;
                    burst_left[requester] = 1 + {$random} % 8;
                end
            end
        end
    end

    // ring accesses
    // The synchronized ring request comes one edge before bus_req, the
    // register file acknowledges after 1 to 12 cycles, and the bridge stays
    // busy until the ring side drops its request. A command write with the
    // BIST bit gives bist_start one edge after bus_req unless a run is on.
    integer ring_step;
    integer access_length;
    integer release_length;
    reg     bist_command;
    wire    ring_access;

    assign bus_busy = ring_step >= 0;
    assign bus_req = ring_step == 1;
    assign ring_access = ring_step >= 1 && ring_step <= access_length + 1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_step <= -1;
            bist_start <= 1'b0;
            access_length = 1;
            release_length = 2;
            bist_command = 1'b0;
        end else begin
            bist_start <= bus_req && bist_command && !bist_busy;
            if (ring_step >= 0 && ring_step < access_length + release_length + 1)
                ring_step <= ring_step + 1;
            else if (ring_step >= 0)
                ring_step <= -1;
            else if (noise && ($random & 63) == 0) begin
                ring_step <= 0;
                access_length = 1 + {$random} % 12;
                release_length = 2 + {$random} % 5;
                bist_command = ($random & 3) == 0;
            end
        end
    end

    // clock gates on the kit's cell model
    wire [3:0] gclk_beam;
    wire       gclk_qr;
    wire       gclk_solver;

    clock_gate u_gate_beam0 (.clk(clk), .en(en_beam[0]), .test_en(1'b0), .gclk(gclk_beam[0]));
    clock_gate u_gate_beam1 (.clk(clk), .en(en_beam[1]), .test_en(1'b0), .gclk(gclk_beam[1]));
    clock_gate u_gate_beam2 (.clk(clk), .en(en_beam[2]), .test_en(1'b0), .gclk(gclk_beam[2]));
    clock_gate u_gate_beam3 (.clk(clk), .en(en_beam[3]), .test_en(1'b0), .gclk(gclk_beam[3]));
    clock_gate u_gate_qr (.clk(clk), .en(en_qr), .test_en(1'b0), .gclk(gclk_qr));
    clock_gate u_gate_solver (.clk(clk), .en(en_solver), .test_en(1'b0), .gclk(gclk_solver));
    clock_gate u_gate_broadcast (.clk(clk), .en(en_broadcast), .test_en(1'b0), .gclk(gclk_broadcast));
    clock_gate u_gate_memory (.clk(clk), .en(en_memory), .test_en(1'b0), .gclk(gclk_memory));

    wire gclk_bist;
    wire gclk_registers;

    clock_gate u_gate_bist (.clk(clk), .en(en_bist), .test_en(1'b0), .gclk(gclk_bist));
    clock_gate u_gate_registers (.clk(clk), .en(en_registers), .test_en(1'b0), .gclk(gclk_registers));

    // last edge of each gated clock, by the cycle that it starts
    integer memory_edge;
    integer bist_edge;
    integer register_edge;

    initial begin
        memory_edge = -1;
        bist_edge = -1;
        register_edge = -1;
    end

    always @(posedge gclk_memory)
        memory_edge = now_cycle(0);

    always @(posedge gclk_bist)
        bist_edge = now_cycle(0);

    always @(posedge gclk_registers)
        register_edge = now_cycle(0);

    wire gclk_out;

    clock_gate u_gate_out (.clk(clk), .en(en_out), .test_en(1'b0), .gclk(gclk_out));

    // partitions
    wire [3:0]  part_valid;
    wire [31:0] part_data0;
    wire [31:0] part_data1;
    wire [31:0] part_data2;
    wire [31:0] part_data3;

    beam u_beam0 (
        .clk(gclk_beam[0]), .rst_n(rst_n),
        .samp_valid(t3_valid[0]), .samp_first(t3_first[0]), .samp_swap(t3_swap[0]), .samp_data(t3_data0),
        .wload_valid(t3_wload_valid[0]), .wload_addr(t3_wload_addr0), .wload_data(t3_wload_data0),
        .beam_valid(part_valid[0]), .beam_data(part_data0),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(6'd0), .scan_out()
    );

    beam u_beam1 (
        .clk(gclk_beam[1]), .rst_n(rst_n),
        .samp_valid(t3_valid[1]), .samp_first(t3_first[1]), .samp_swap(t3_swap[1]), .samp_data(t3_data1),
        .wload_valid(t3_wload_valid[1]), .wload_addr(t3_wload_addr1), .wload_data(t3_wload_data1),
        .beam_valid(part_valid[1]), .beam_data(part_data1),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(6'd0), .scan_out()
    );

    beam u_beam2 (
        .clk(gclk_beam[2]), .rst_n(rst_n),
        .samp_valid(t3_valid[2]), .samp_first(t3_first[2]), .samp_swap(t3_swap[2]), .samp_data(t3_data2),
        .wload_valid(t3_wload_valid[2]), .wload_addr(t3_wload_addr2), .wload_data(t3_wload_data2),
        .beam_valid(part_valid[2]), .beam_data(part_data2),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(6'd0), .scan_out()
    );

    beam u_beam3 (
        .clk(gclk_beam[3]), .rst_n(rst_n),
        .samp_valid(t3_valid[3]), .samp_first(t3_first[3]), .samp_swap(t3_swap[3]), .samp_data(t3_data3),
        .wload_valid(t3_wload_valid[3]), .wload_addr(t3_wload_addr3), .wload_data(t3_wload_data3),
        .beam_valid(part_valid[3]), .beam_data(part_data3),
        .test_mode(1'b0), .scan_en(1'b0), .scan_in(6'd0), .scan_out()
    );

    // t4
    wire         beam_valid;
    wire [127:0] beam_data;

    beam_out u_beam_out (
        .clk        (gclk_out),
        .rst_n      (rst_n),
        .part_valid (part_valid[0]),
        .part_data0 (part_data0),
        .part_data1 (part_data1),
        .part_data2 (part_data2),
        .part_data3 (part_data3),
        .beam_valid (beam_valid),
        .beam_data  (beam_data)
    );

    // t4 alone, with partition data that changes between pulses
    reg          alone_valid;
    reg  [31:0]  alone_data0;
    reg  [31:0]  alone_data1;
    reg  [31:0]  alone_data2;
    reg  [31:0]  alone_data3;
    wire         alone_beam_valid;
    wire [127:0] alone_beam_data;
    reg  [127:0] alone_expect;
    integer      alone_count;

    beam_out u_beam_out_alone (
        .clk        (clk),
        .rst_n      (rst_n),
        .part_valid (alone_valid),
        .part_data0 (alone_data0),
        .part_data1 (alone_data1),
        .part_data2 (alone_data2),
        .part_data3 (alone_data3),
        .beam_valid (alone_beam_valid),
        .beam_data  (alone_beam_data)
    );

    always @(negedge clk) begin
        if (rst_n && alone_valid)
            alone_expect = {alone_data3, alone_data2, alone_data1, alone_data0};
        if (rst_n && alone_count < 200)
            check(alone_beam_valid === alone_valid && alone_beam_data === alone_expect, "t4 register and hold");
        if (!rst_n)
            alone_expect = 128'd0;
        if (rst_n)
            alone_count = alone_count + 1;
        alone_valid = alone_count % 5 == 4;
        alone_data0 = $random;
        alone_data1 = $random;
        alone_data2 = $random;
        alone_data3 = $random;
    end

    // synchronizers
    reg  sync_rst_n;
    reg  sync_d;
    wire sync_q;
    reg  reset_in_n;
    wire reset_out_n;

    sync_bit u_sync (.clk(clk), .rst_n(sync_rst_n), .d(sync_d), .q(sync_q));
    reset_sync u_reset_sync (.clk(clk), .rst_n_in(reset_in_n), .test_mode(1'b0), .rst_n_out(reset_out_n));

    // window collars
    // Three 512-word memories behind capture registers on the memory gate's
    // clock: an access enabled in cycle c returns its read data in cycle
    // c + 2.
    reg [31:0] memory0 [0:511];
    reg [31:0] memory1 [0:511];
    reg [31:0] memory2 [0:511];
    reg        read_stage;
    reg        read_late;
    reg [8:0]  read_addr;
    reg [8:0]  read_late_addr;

    always @(posedge gclk_memory) begin
        if (win_en && win_we) begin
            memory0[win_addr] <= win_wdata0;
            memory1[win_addr] <= win_wdata1;
            memory2[win_addr] <= win_wdata2;
        end
        read_stage <= win_en && !win_we;
        read_addr <= win_addr;
        read_late <= read_stage;
        read_late_addr <= read_addr;
        if (plant == 4) begin
            win_rdata0 <= read_late ? memory0[read_late_addr] : 32'hxxxxxxxx;
            win_rdata1 <= read_late ? memory1[read_late_addr] : 32'hxxxxxxxx;
            win_rdata2 <= read_late ? memory2[read_late_addr] : 32'hxxxxxxxx;
        end else begin
            win_rdata0 <= read_stage ? memory0[read_addr] : 32'hxxxxxxxx;
            win_rdata1 <= read_stage ? memory1[read_addr] : 32'hxxxxxxxx;
            win_rdata2 <= read_stage ? memory2[read_addr] : 32'hxxxxxxxx;
        end
    end

    // vectors
    reg [191:0] vector_bits [0:8191];
    reg         offered [0:8191];
    reg [1:0]   outcome [0:8191];
    reg [1:0]   must [0:8191];
    integer     next_vector;

    // expected snapshots into the array, in order
    reg         expect_replay [0:8191];
    integer     expect_new [0:8191];
    integer     expect_old [0:8191];
    reg         expect_has_old [0:8191];
    integer     expect_head;
    integer     expect_tail;

    // window reference
    integer slot_content [0:255];
    integer ref_ptr;
    integer ref_written;

    // expected beam samples, in order
    integer     beam_due [0:8191];
    reg [127:0] beam_expect [0:8191];
    integer     beam_head;
    integer     beam_tail;

    // per-cycle port records, indexed by cycle modulo 64
    integer beat3_vector [0:63];
    reg     port_strobe [0:63];
    reg [1:0] port_slot [0:63];
    reg     port_swap [0:63];
    reg     port_miss [0:63];
    reg     port_request [0:63];
    reg     access_on [0:63];
    reg     access_write [0:63];
    reg [8:0] access_addr [0:63];

    // references
    integer active_factor [0:3];
    integer ref_slot;
    integer ref_decim_count;
    integer ref_offers;
    reg     ref_swap_due;
    reg     ref_pending;
    reg     ref_clear_window;
    reg     ref_clear_active;
    integer clear_command_cycle;
    integer swaps_expected;
    integer misses_expected;
    integer requests_expected;
    integer aborts_expected;
    integer replay_slot;
    integer replay_half;
    integer replay_left;
    reg [1:0] phase_must;
    integer bist_rise_at;
    reg     bist_at_t1;
    reg     replay_cut;
    integer replays_cut;
    integer replays_expected;
    integer cut_cycle;
    integer no_start_from;
    integer clear_done_cycle;

    // counters from the monitor
    integer accepts;
    integer drops;
    integer transfers;
    integer replays;
    integer clears_done;
    integer swaps_seen;
    integer misses_seen;
    integer requests_seen;
    integer aborts_seen;
    integer last_activity;
    reg     previous_enable;
    reg     previous_valid;
    reg     previous_ready;
    reg [191:0] previous_new;
    reg [191:0] previous_old;
    reg     previous_has_old;
    reg     previous_bist;
    reg     previous_rebuild;
    reg [127:0] previous_beam;
    reg     previous_qr_enable;
    reg     previous_wl_pending;

    // solver model, on the solver's gated clock
    integer model_solves;
    integer model_copies;
    integer copies_seen;
    integer model_swaps;
    integer model_aborts;
    integer model_number;
    integer model_word;
    integer model_wait;
    integer model_factor;
    reg     model_held;
    reg     model_emitting;
    integer shadow_factor [0:3];
    integer solver_delay;
    integer solver_hold_until;
    integer partition;

    // busy covers the computation and a held request only, and wl_pending
    // alone covers the 36 weight words that follow. As in the solver,
    // wl_pending rises at least one edge before the first word, which the
    // broadcast gate needs.
    reg model_computing;
    reg model_start;
    reg model_ready;
    reg model_finish;

    always @(posedge gclk_solver or negedge rst_n) begin
        if (!rst_n) begin
            wl_valid <= 4'd0;
            wl_addr <= 4'd0;
            wl_data <= 32'd0;
            wl_pending <= 1'b0;
            model_complete <= 4'd0;
            model_busy <= 1'b0;
            copy_req <= 1'b0;
            solve_done <= 1'b0;
            model_held = 1'b0;
            model_emitting = 1'b0;
            model_computing = 1'b0;
            model_ready = 1'b0;
            model_finish = 1'b0;
        end else begin
            wl_valid <= 4'd0;
            copy_req <= 1'b0;
            solve_done <= model_finish && !solver_abort;
            model_finish = 1'b0;
            model_start = 1'b0;
            if (solver_abort) begin
                model_aborts = model_aborts + 1;
                model_held = 1'b0;
                model_emitting = 1'b0;
                model_computing = 1'b0;
                model_ready = 1'b0;
                model_complete <= 4'd0;
                wl_pending <= 1'b0;
            end else begin
                if (swap_sent) begin
                    model_swaps = model_swaps + 1;
                    model_complete <= 4'd0;
                end
                if (solve_req) begin
                    model_solves = model_solves + 1;
                    if (model_computing || model_emitting)
                        model_held = 1'b1;
                    else
                        model_start = 1'b1;
                end
                if (model_ready) begin
                    model_ready = 1'b0;
                    model_emitting = 1'b1;
                    model_word = 0;
                end
                if (model_computing) begin
                    if (model_wait > 0)
                        model_wait = model_wait - 1;
                    else if (now_cycle(0) >= solver_hold_until) begin
                        model_computing = 1'b0;
                        model_ready = 1'b1;
                        wl_pending <= 1'b1;
                    end
                end
                if (model_emitting) begin
                    partition = model_word / 9;
                    model_factor = model_number % 5 + 1 + partition;
                    wl_valid <= 4'd1 << partition;
                    wl_addr <= model_word % 9;
                    if (model_word % 9 == 8)
                        wl_data <= 32'd11;
                    else
                        wl_data <= model_factor << 11;
                    if (model_word % 9 == 0)
                        model_complete[partition] <= 1'b0;
                    if (model_word % 9 == 8) begin
                        model_complete[partition] <= 1'b1;
                        shadow_factor[partition] = model_factor;
                    end
                    wl_pending <= model_word != 35;
                    model_word = model_word + 1;
                    if (model_word == 36) begin
                        model_emitting = 1'b0;
                        model_finish = 1'b1;
                        if (model_held) begin
                            model_held = 1'b0;
                            model_start = 1'b1;
                        end
                    end
                end
                if (model_start) begin
                    model_computing = 1'b1;
                    copy_req <= 1'b1;
                    model_copies = model_copies + 1;
                    model_number = model_number + 1;
                    model_wait = solver_delay;
                end
            end
            model_busy <= model_computing || model_held || model_ready;
        end
    end

    // qr array model, on the array's gated clock
    // The empty flag lags the array by one cycle, as a registered flag
    // would, so the snapshot side cannot rely on it in the transfer cycle.
    integer qr_interval;
    integer qr_depth;
    integer ready_wait;
    integer empty_wait;
    integer clear_wait;
    reg     clamp_request;
    reg     qr_filled;
    reg [191:0] expected_vector;

    always @(posedge gclk_qr or negedge rst_n) begin
        if (!rst_n) begin
            qr_ready_reg <= 1'b1;
            qr_empty <= 1'b1;
            qr_filled <= 1'b0;
            qr_clear_done <= 1'b0;
            qr_clamp <= 1'b0;
            ready_wait = 0;
            empty_wait = 0;
            clear_wait = 0;
        end else begin
            qr_clear_done <= 1'b0;
            qr_clamp <= clamp_request;
            if (copy_req)
                copies_seen = copies_seen + 1;
            clamp_request = 1'b0;
            if (snap_valid && qr_ready) begin
                transfers = transfers + 1;
                assertion(6, !qr_clear_req, "snapshot handed over during a clear");
                if (expect_head == expect_tail)
                    check(1'b0, "snapshot with none expected");
                else begin
                    expected_vector = vector_bits[expect_new[expect_head]];
                    check(snap_new === expected_vector, "snap_new");
                    check(snap_has_old === expect_has_old[expect_head], "snap_has_old");
                    if (expect_has_old[expect_head])
                        check(snap_old === vector_bits[expect_old[expect_head]], "snap_old");
                    else if (!expect_replay[expect_head])
                        check(snap_old === 192'd0, "snap_old zero without an oldest vector");
                    if (expect_replay[expect_head])
                        replays = replays + 1;
                    expect_head = expect_head + 1;
                end
                ready_wait = qr_interval;
                empty_wait = qr_depth;
            end else begin
                if (ready_wait > 0)
                    ready_wait = ready_wait - 1;
                if (empty_wait > 0)
                    empty_wait = empty_wait - 1;
            end
            qr_ready_reg <= ready_wait == 0;
            qr_filled <= empty_wait != 0;
            qr_empty <= !qr_filled;
            if (qr_clear_req && !qr_clear_done) begin
                assertion(6, empty_wait == 0 && !qr_filled && !snap_valid, "clear requested before the array drained");
                clear_wait = clear_wait + 1;
                if (clear_wait == 3) begin
                    qr_clear_done <= 1'b1;
                    clear_wait = 0;
                end
            end
        end
    end

    // monitor
    integer k;
    integer vector_id;
    integer index;
    reg     activity;
    reg     expect_enable;
    integer drain_limit;
    integer swap_lag;

    // The monitor samples 1 ns after the negedge, once the driver has set
    // the inputs of the cycle, because t1_swap depends on bist_busy directly.
    reg reset_last = 1'b1;

    // other gates, against the previous cycle's conditions
    integer last_broadcast;
    integer broadcast_drain;
    reg     broadcast_activity;
    reg     expect_broadcast;
    reg     expect_memory;
    reg     expect_bist;
    reg     expect_registers;
    reg     memory_terms;
    reg     bist_terms;
    reg     register_terms;
    reg     previous_memory_terms = 1'b1;
    reg     previous_bist_terms = 1'b1;
    reg     previous_register_terms = 1'b1;
    reg     gate_reset_last = 1'b1;
    reg     previous_window_read = 1'b0;

    // edges that the consumers need in the previous cycle
    reg     port_need = 1'b0;
    reg     collar_need = 1'b0;
    reg     controller_need = 1'b0;
    reg     counter_need = 1'b0;
    reg     access_need = 1'b0;
    reg     last_bist_start = 1'b0;
    reg     last_bist_busy = 1'b0;

    always @(negedge clk) begin
        #1;
        k = $time / 10;

        // samples ignored in reset
        if (!rst_n)
            assertion(0, !t1_valid && en_beam == 4'hf && !snap_valid, "activity during reset");

        // symbol events two cycles after the port strobe
        index = (k - 2) % 64;
        if (k >= 2 && port_strobe[index]) begin
            check(strobe, "strobe pulse");
            check(swap_sent === port_swap[index], "swap_sent");
            check(swap_miss === port_miss[index], "swap_miss");
            check(solve_req === port_request[index], "solve_req");
            check(rebuild_window === (port_slot[index] == 2'd2), "rebuild_window");
            check(slot_cur === port_slot[index], "slot_cur");
        end else if (k >= 2)
            assertion(1, !strobe && !swap_sent && !swap_miss && !solve_req && !rebuild_window, "symbol pulse without a strobe");
        if (swap_sent)
            swaps_seen = swaps_seen + 1;
        if (swap_miss)
            misses_seen = misses_seen + 1;
        if (solve_req)
            requests_seen = requests_seen + 1;
        if (solver_abort)
            aborts_seen = aborts_seen + 1;

        // swap marker at t3, on the idle cycle before beat 0
        swap_lag = plant == 2 ? 4 : 3;
        if (k >= swap_lag) begin
            index = (k - swap_lag) % 64;
            if (t3_swap != 4'd0 || port_strobe[index] && port_swap[index])
                check(t3_swap === {4{port_strobe[index] && port_swap[index]}}, "t3_swap position");
        end
        if (t3_swap != 4'd0)
            assertion(8, t3_valid == 4'd0, "swap marker on a beat");

        // t3 copies
        assertion(7, t3_valid == {4{t3_valid[0]}} && t3_first == {4{t3_first[0]}} && t3_swap == {4{t3_swap[0]}}, "t3 copies differ");
        if (t3_valid[0])
            assertion(7, t3_data1 === t3_data0 && t3_data2 === t3_data0 && t3_data3 === t3_data0, "t3 data copies differ");

        // partition gates
        drain_limit = plant == 1 ? 11 : 12;
        expect_enable = !rst_n || reset_last || k - last_activity >= 1 && k - last_activity <= drain_limit;
        reset_last = !rst_n;
        if (en_beam !== {4{expect_enable}})
            check(1'b0, "partition gate enable");
        else if (expect_enable != previous_enable)
            check(1'b1, "partition gate enable");
        previous_enable = expect_enable;
        activity = t1_valid || t1_swap || wl_pending || wl_valid != 4'd0;
        if (activity)
            last_activity = k;
        if (u_capture.t2_valid || u_capture.t2_swap || u_capture.t2_wload_valid != 4'd0 || t3_valid != 4'd0 || t3_swap != 4'd0 || t3_wload_valid != 4'd0)
            assertion(2, en_beam == 4'hf, "partition gate closed with a beat in t2 or t3");
        if (part_valid != 4'd0)
            assertion(3, en_beam == 4'hf, "partition gate closed with p6 valid");

        // broadcast and output gates
        broadcast_drain = plant == 6 ? 2 : 3;
        expect_broadcast = !rst_n || gate_reset_last || k - last_broadcast >= 1 && k - last_broadcast <= broadcast_drain;
        assertion(17, en_broadcast === expect_broadcast && en_out === en_beam[0], "broadcast or output gate enable");
        broadcast_activity = samp_valid || sym_strobe || wl_pending || wl_valid != 4'd0;
        if (broadcast_activity)
            last_broadcast = k;
        if (t1_valid || t1_strobe || wl_valid != 4'd0 || u_capture.t2_valid || u_capture.t2_swap || u_capture.t2_wload_valid != 4'd0 || t3_valid != 4'd0 || t3_swap != 4'd0 || t3_wload_valid != 4'd0)
            assertion(14, en_broadcast, "broadcast gate closed with a beat, marker or weight word to move");
        if (wl_valid != 4'd0)
            assertion(19, previous_wl_pending, "weight word without wl_pending in the cycle before");
        previous_wl_pending = wl_pending;
        if (part_valid[0] || beam_valid)
            assertion(16, en_out, "output gate closed with a beam sample to move");

        // memory, bist and register file gates
        memory_terms = samp_valid || window_busy || memory_request || bist_start || bist_busy;
        bist_terms = bus_req || bist_start || bist_busy;
        register_terms = bus_busy || t1_valid || t1_strobe || en_qr || en_solver;
        expect_memory = !rst_n || gate_reset_last || (plant == 7 ? memory_terms : previous_memory_terms);
        expect_bist = !rst_n || gate_reset_last || previous_bist_terms;
        expect_registers = !rst_n || gate_reset_last || previous_register_terms;
        assertion(18, en_memory === expect_memory && en_bist === expect_bist && en_registers === expect_registers, "memory, bist or register file gate enable");
        previous_memory_terms = memory_terms;
        previous_bist_terms = bist_terms;
        previous_register_terms = register_terms;
        gate_reset_last = !rst_n;
        if (win_en || previous_window_read || u_snapshot.beat_taken || u_snapshot.seq_busy && u_snapshot.seq_step[2:1] == 2'b01)
            assertion(15, en_memory, "memory gate closed with a window access or a vector write");
        previous_window_read = win_en && !win_we;

        // consumer edges on the memory, bist and register file clocks
        // Each need is taken from the consumer's own timing and checked
        // against the gated clock at the edge that ends its cycle.
        if (port_need)
            assertion(20, memory_edge == k, "memory gate closed at a codebook or weights access or capture");
        if (collar_need)
            assertion(21, memory_edge == k, "memory gate closed as the collars take or use the BIST select");
        if (controller_need)
            assertion(22, bist_edge == k, "bist gate closed at a start pulse or in a run");
        if (counter_need)
            assertion(23, register_edge == k, "register file gate closed at a counter event");
        if (access_need)
            assertion(24, register_edge == k, "register file gate closed in a ring access");
        port_need = rst_n && (macro_enable != 4'd0 || macro_capture != 4'd0);
        collar_need = rst_n && (last_bist_start || bist_busy && last_bist_busy);
        controller_need = rst_n && (bist_start || last_bist_start || last_bist_busy);
        counter_need = rst_n && (accept || drop || swap_miss || qr_clamp || solve_done);
        access_need = rst_n && ring_access;
        last_bist_start = bist_start;
        last_bist_busy = bist_busy;

        // array gate and handshake
        if (snap_valid)
            assertion(4, en_qr, "snapshot offered with the array clock stopped");
        if (previous_valid && !previous_ready)
            assertion(5, snap_valid && snap_new === previous_new && snap_old === previous_old && snap_has_old === previous_has_old, "snapshot changed while waiting");
        previous_valid = snap_valid;
        previous_ready = qr_ready;
        previous_new = snap_new;
        previous_old = snap_old;
        previous_has_old = snap_has_old;

        // acceptance, decided one cycle earlier with the array clock running
        if (accept || drop)
            assertion(11, previous_qr_enable, "accept or drop decided with the array clock stopped");
        previous_qr_enable = en_qr;
        if (accept) begin
            accepts = accepts + 1;
            vector_id = beat3_vector[(k - 2) % 64];
            check(offered[vector_id], "accepted vector was offered");
            outcome[vector_id] = 2'd1;
            assertion(9, !previous_bist && !previous_rebuild && !(ref_clear_active && k > clear_command_cycle), "accepted during a clear, rebuild or BIST run");
            expect_replay[expect_tail] = 1'b0;
            expect_new[expect_tail] = vector_id;
            expect_has_old[expect_tail] = ref_written == 256;
            expect_old[expect_tail] = slot_content[ref_ptr];
            expect_tail = expect_tail + 1;
            if (ref_written == 256) begin
                access_on[k % 64] = 1'b1;
                access_write[k % 64] = 1'b0;
                access_addr[k % 64] = {ref_ptr[7:0], 1'b0};
                access_on[(k + 1) % 64] = 1'b1;
                access_write[(k + 1) % 64] = 1'b0;
                access_addr[(k + 1) % 64] = {ref_ptr[7:0], 1'b1};
            end
            access_on[(k + 2) % 64] = 1'b1;
            access_write[(k + 2) % 64] = 1'b1;
            access_addr[(k + 2) % 64] = {ref_ptr[7:0], 1'b0};
            access_on[(k + 3) % 64] = 1'b1;
            access_write[(k + 3) % 64] = 1'b1;
            access_addr[(k + 3) % 64] = {ref_ptr[7:0], 1'b1};
            slot_content[ref_ptr] = vector_id;
            ref_ptr = (ref_ptr + 1) % 256;
            if (ref_written < 256)
                ref_written = ref_written + 1;
        end
        if (drop) begin
            drops = drops + 1;
            vector_id = beat3_vector[(k - 2) % 64];
            check(offered[vector_id], "dropped vector was offered");
            outcome[vector_id] = 2'd2;
        end
        previous_bist = bist_busy;
        previous_rebuild = rebuild_busy;

        // rebuild start pushes the replay, oldest slot first
        if (rebuild_window && ref_pending) begin
            ref_pending = 1'b0;
            replay_slot = (ref_ptr - ref_written + 256) % 256;
            replay_half = 0;
            replay_left = 2 * ref_written;
            replays_expected = replays_expected + ref_written;
            for (index = 0; index < ref_written; index = index + 1) begin
                expect_replay[expect_tail] = 1'b1;
                if (plant == 3)
                    expect_new[expect_tail] = slot_content[(ref_ptr - 1 - index + 512) % 256];
                else
                    expect_new[expect_tail] = slot_content[(replay_slot + index) % 256];
                expect_has_old[expect_tail] = 1'b0;
                expect_tail = expect_tail + 1;
            end
        end

        // BIST or a window clear stops a replay after the snapshot in flight
        if (replay_cut && k > cut_cycle && !u_snapshot.seq_busy && !snap_valid) begin
            replay_cut = 1'b0;
            while (expect_head < expect_tail && expect_replay[expect_tail - 1]) begin
                expect_tail = expect_tail - 1;
                replays_cut = replays_cut + 1;
                replays_expected = replays_expected - 1;
            end
            replay_left = 0;
        end
        if (bist_busy && !replay_cut && previous_bist)
            assertion(12, !win_en && !snap_valid, "window access or snapshot during BIST");
        if (no_start_from >= 0 && k >= no_start_from && win_en && !win_we)
            assertion(13, win_addr[0], "new window sequence after BIST or a clear started");

        // window accesses
        index = k % 64;
        if (access_on[index]) begin
            check(win_en && win_we === access_write[index] && win_addr === access_addr[index], "window access order");
            access_on[index] = 1'b0;
        end else if (win_en) begin
            if (replay_left > 0) begin
                check(!win_we && win_addr === {replay_slot[7:0], replay_half[0]}, "replay read order");
                replay_left = replay_left - 1;
                if (replay_half == 1)
                    replay_slot = (replay_slot + 1) % 256;
                replay_half = 1 - replay_half;
            end else
                check(1'b0, "unexpected window access");
        end

        // window clear completes
        if (qr_clear_done) begin
            clears_done = clears_done + 1;
            clear_done_cycle = k;
            ref_clear_active = 1'b0;
            if (!bist_busy)
                no_start_from = -1;
            if (ref_clear_window) begin
                ref_clear_window = 1'b0;
                ref_ptr = 0;
                ref_written = 0;
            end
        end

        // beam samples at t4, held between pulses
        if (!beam_valid && rst_n)
            assertion(10, beam_data === previous_beam, "beam_data changed between pulses");
        previous_beam = beam_data;
        if (beam_head < beam_tail && beam_due[beam_head] < k) begin
            check(1'b0, "beam sample missing");
            beam_head = beam_head + 1;
        end
        if (beam_valid) begin
            if (beam_head == beam_tail)
                check(1'b0, "beam sample with none expected");
            else begin
                check(beam_due[beam_head] == k, "beam latency");
                check(beam_data === beam_expect[beam_head], "beam data");
                beam_head = beam_head + 1;
            end
        end
    end

    // driver
    integer cycle_now;
    integer antenna;
    integer beat;
    integer sample_i;
    integer sample_q;
    integer sum_i;
    integer sum_q;
    integer factor;
    integer y_i;
    integer y_q;
    reg [191:0] vector;
    reg [127:0] beam_word;
    integer     driven_id;
    reg         flags_complete;
    reg         strobe_request;
    integer     clear_at_vector;
    integer     merge_vector;
    integer     merge_strobe;
    integer     clear_beat;

    task record_cycle;
        input is_strobe;
        begin
            cycle_now = $time / 10;
            if (cycle_now == bist_rise_at) begin
                bist_busy = 1'b1;
                ref_swap_due = 1'b0;
                ref_pending = 1'b0;
                replay_cut = 1'b1;
                cut_cycle = cycle_now;
                no_start_from = cycle_now + 1;
            end
            port_strobe[cycle_now % 64] = is_strobe;
            port_swap[cycle_now % 64] = 1'b0;
            port_miss[cycle_now % 64] = 1'b0;
            port_request[cycle_now % 64] = 1'b0;
        end
    endtask

    task idle;
        input integer cycles;
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1) begin
                record_cycle(1'b0);
                samp_valid = 1'b0;
                samp_first = 1'b0;
                samp_data = {$random, $random};
                sym_strobe = 1'b0;
                slot_type = $random;
                @(negedge clk);
                window_clear = 1'b0;
                rebuild_cmd = 1'b0;
                bist_end = 1'b0;
            end
        end
    endtask

    // The marker decision sees the shadow flags of the strobe's own port
    // cycle, because the strobe is one cycle later at t1.
    task strobe_cycle;
        input [1:0] slot;
        begin
            record_cycle(1'b1);
            flags_complete = model_complete == 4'hf;
            bist_at_t1 = bist_busy || bist_rise_at == cycle_now + 1;
            port_slot[cycle_now % 64] = slot;
            port_swap[cycle_now % 64] = flags_complete && !bist_at_t1;
            port_miss[cycle_now % 64] = ref_swap_due && !flags_complete && !bist_at_t1;
            strobe_request = slot[1] && solve_enable && codebook_valid && !bist_at_t1;
            port_request[cycle_now % 64] = strobe_request;
            if (bist_at_t1)
                ref_swap_due = 1'b0;
            if (flags_complete && !bist_at_t1) begin
                swaps_expected = swaps_expected + 1;
                ref_swap_due = 1'b0;
                for (antenna = 0; antenna < 4; antenna = antenna + 1)
                    active_factor[antenna] = shadow_factor[antenna];
            end
            if (port_miss[cycle_now % 64])
                misses_expected = misses_expected + 1;
            if (strobe_request) begin
                requests_expected = requests_expected + 1;
                ref_swap_due = 1'b1;
            end
            ref_slot = slot;
            ref_decim_count = 0;
            samp_valid = 1'b0;
            samp_first = 1'b0;
            samp_data = {$random, $random};
            sym_strobe = 1'b1;
            slot_type = slot;
            @(negedge clk);
            sym_strobe = 1'b0;
            slot_type = $random;
            window_clear = 1'b0;
            rebuild_cmd = 1'b0;
            bist_end = 1'b0;
        end
    endtask

    task send_vector;
        begin
            driven_id = next_vector;
            next_vector = next_vector + 1;
            sum_i = 0;
            sum_q = 0;
            for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
                sample_i = (driven_id * 37 + antenna * 11) % 201 - 100;
                sample_q = (driven_id * 53 + antenna * 29 + 7) % 201 - 100;
                vector[24 * antenna +: 12] = sample_i;
                vector[24 * antenna + 12 +: 12] = sample_q;
                sum_i = sum_i + sample_i;
                sum_q = sum_q + sample_q;
            end
            vector_bits[driven_id] = vector;
            for (antenna = 0; antenna < 4; antenna = antenna + 1) begin
                factor = active_factor[antenna];
                y_i = factor * sum_i;
                y_q = factor * sum_q;
                beam_word[32 * antenna +: 16] = y_i;
                beam_word[32 * antenna + 16 +: 16] = y_q;
            end
            offered[driven_id] = 1'b0;
            outcome[driven_id] = 2'd0;
            must[driven_id] = 2'd0;
            if (ref_slot == 1 || ref_slot == 3) begin
                if (ref_decim_count == 0 && snap_en) begin
                    offered[driven_id] = 1'b1;
                    must[driven_id] = phase_must;
                    ref_offers = ref_offers + 1;
                end
                if (ref_decim_count >= (plant == 5 ? decim - 1 : decim))
                    ref_decim_count = 0;
                else
                    ref_decim_count = ref_decim_count + 1;
            end
            for (beat = 0; beat < 4; beat = beat + 1) begin
                record_cycle(1'b0);
                if (beat == clear_beat && driven_id == clear_at_vector) begin
                    window_clear = 1'b1;
                    ref_clear_window = 1'b1;
                    ref_clear_active = 1'b1;
                    ref_pending = 1'b0;
                    clear_command_cycle = cycle_now;
                    replay_cut = 1'b1;
                    cut_cycle = cycle_now;
                    no_start_from = cycle_now + 1;
                end
                if (beat == 3) begin
                    beat3_vector[cycle_now % 64] = driven_id;
                    beam_due[beam_tail] = cycle_now + 10;
                    beam_expect[beam_tail] = beam_word;
                    beam_tail = beam_tail + 1;
                end
                samp_valid = 1'b1;
                samp_first = beat == 0;
                samp_data = vector[48 * beat +: 48];
                sym_strobe = 1'b0;
                @(negedge clk);
                window_clear = 1'b0;
            end
        end
    endtask

    task symbol;
        input [1:0]   slot;
        input integer vectors;
        integer n;
        begin
            strobe_cycle(slot);
            for (n = 0; n < vectors; n = n + 1) begin
                send_vector;
                if (n < vectors - 1)
                    idle(1);
            end
        end
    endtask

    // vectors separated by one to three idle cycles
    task symbol_gapped;
        input [1:0]   slot;
        input integer vectors;
        integer n;
        begin
            strobe_cycle(slot);
            for (n = 0; n < vectors; n = n + 1) begin
                send_vector;
                if (n < vectors - 1)
                    idle(1 + n % 3);
            end
        end
    endtask

    task wait_transfer;
        begin
            while (!(snap_valid && qr_ready))
                idle(1);
        end
    endtask

    task pulse_window_clear;
        begin
            window_clear = 1'b1;
            ref_clear_window = 1'b1;
            ref_clear_active = 1'b1;
            ref_pending = 1'b0;
            clear_command_cycle = $time / 10;
            replay_cut = 1'b1;
            cut_cycle = clear_command_cycle;
            no_start_from = clear_command_cycle + 1;
            idle(1);
        end
    endtask

    task pulse_rebuild;
        begin
            rebuild_cmd = 1'b1;
            ref_pending = 1'b1;
            idle(1);
        end
    endtask

    // final outcome of every vector against its phase's rule
    integer checked_vectors;

    task check_outcomes;
        input integer first;
        input integer last;
        integer g;
        begin
            for (g = first; g < last; g = g + 1) begin
                if (!offered[g])
                    check(outcome[g] == 2'd0, "vector not offered has no outcome");
                else if (must[g] != 2'd0)
                    check(outcome[g] == must[g], "offered vector outcome");
                else
                    check(outcome[g] != 2'd0, "offered vector accepted or dropped");
            end
        end
    endtask

    integer mark;
    integer mark_accepts;
    integer mark_drops;
    integer mark_cut;
    integer mark_aborts;
    integer mark_written;
    integer mark_ptr;
    integer n;

    initial begin
        plant = 0;
        if (!$value$plusargs("plant=%d", plant))
            plant = 0;
        passed = 0;
        failed = 0;
        for (n = 0; n < 25; n = n + 1) begin
            assert_hits[n] = 0;
            assert_fails[n] = 0;
        end
        for (n = 0; n < 64; n = n + 1) begin
            beat3_vector[n] = 0;
            port_strobe[n] = 1'b0;
            port_slot[n] = 2'd0;
            port_swap[n] = 1'b0;
            port_miss[n] = 1'b0;
            port_request[n] = 1'b0;
            access_on[n] = 1'b0;
            access_write[n] = 1'b0;
            access_addr[n] = 9'd0;
        end
        for (n = 0; n < 256; n = n + 1)
            slot_content[n] = 0;
        for (n = 0; n < 4; n = n + 1) begin
            active_factor[n] = 0;
            shadow_factor[n] = 0;
        end
        next_vector = 0;
        expect_head = 0;
        expect_tail = 0;
        beam_head = 0;
        beam_tail = 0;
        ref_ptr = 0;
        ref_written = 0;
        ref_slot = 0;
        ref_decim_count = 0;
        ref_offers = 0;
        ref_swap_due = 1'b0;
        ref_pending = 1'b0;
        ref_clear_window = 1'b0;
        ref_clear_active = 1'b0;
        clear_command_cycle = 0;
        swaps_expected = 0;
        misses_expected = 0;
        requests_expected = 0;
        aborts_expected = 0;
        replay_slot = 0;
        replay_half = 0;
        replay_left = 0;
        phase_must = 2'd0;
        accepts = 0;
        drops = 0;
        transfers = 0;
        replays = 0;
        clears_done = 0;
        swaps_seen = 0;
        misses_seen = 0;
        requests_seen = 0;
        aborts_seen = 0;
        last_activity = -100;
        last_broadcast = -100;
        previous_wl_pending = 1'b0;
        noise = 1'b1;
        previous_enable = 1'b0;
        previous_valid = 1'b0;
        previous_ready = 1'b0;
        previous_bist = 1'b0;
        previous_rebuild = 1'b0;
        previous_qr_enable = 1'b0;
        model_solves = 0;
        model_copies = 0;
        copies_seen = 0;
        model_swaps = 0;
        model_aborts = 0;
        model_number = -1;
        model_word = 0;
        model_wait = 0;
        solver_delay = 0;
        solver_hold_until = 0;
        qr_interval = 3;
        qr_depth = 12;
        qr_stall = 1'b0;
        clamp_request = 1'b0;
        clear_at_vector = -1;
        clear_beat = 0;
        alone_count = 0;
        bist_rise_at = -1;
        replay_cut = 1'b0;
        replays_cut = 0;
        replays_expected = 0;
        cut_cycle = 0;
        no_start_from = -1;

        samp_valid = 1'b0;
        samp_first = 1'b0;
        samp_data = 48'd0;
        sym_strobe = 1'b0;
        slot_type = 2'd0;
        snap_en = 1'b0;
        decim = 8'd0;
        rebuild_period = 16'd0;
        window_clear = 1'b0;
        rebuild_cmd = 1'b0;
        bist_busy = 1'b0;
        bist_end = 1'b0;
        solve_enable = 1'b0;
        codebook_valid = 1'b0;
        sync_d = 1'b0;
        sync_rst_n = 1'b0;
        reset_in_n = 1'b0;
        rst_n = 1'b0;

        // samples in reset are ignored
        @(negedge clk);
        for (n = 0; n < 12; n = n + 1) begin
            samp_valid = n % 5 != 4;
            samp_first = n % 5 == 0;
            samp_data = {$random, $random};
            sym_strobe = n % 5 == 4;
            slot_type = 2'd3;
            @(negedge clk);
        end
        samp_valid = 1'b0;
        sym_strobe = 1'b0;

        // synchronizers
        sync_rst_n = 1'b1;
        sync_d = 1'b1;
        @(negedge clk);
        check(sync_q == 1'b0, "sync_bit after one edge");
        @(negedge clk);
        check(sync_q == 1'b1, "sync_bit after two edges");
        sync_d = 1'b0;
        @(negedge clk);
        @(negedge clk);
        check(sync_q == 1'b0, "sync_bit falls after two edges");
        sync_d = 1'b1;
        @(negedge clk);
        @(negedge clk);
        #1 sync_rst_n = 1'b0;
        #1 check(sync_q == 1'b0, "sync_bit asynchronous reset");
        sync_rst_n = 1'b1;
        reset_in_n = 1'b1;
        @(negedge clk);
        check(reset_out_n == 1'b0, "reset_sync held after one edge");
        @(negedge clk);
        check(reset_out_n == 1'b1, "reset_sync released after two edges");
        #2 reset_in_n = 1'b0;
        #0.5 check(reset_out_n == 1'b0, "reset_sync asserts without a clock edge");
        #1 reset_in_n = 1'b1;

        // reset release
        @(negedge clk);
        rst_n = 1'b1;
        idle(3);
        check(en_beam == 4'd0 && !en_qr && !en_solver, "gates closed after reset");
        check(t3_valid == 4'd0 && t3_swap == 4'd0 && !beam_valid, "sample path idle after reset");
        check(!snap_valid && !win_en && !qr_clear_req, "snapshot idle after reset");
        check(written == 9'd0 && slot_ptr == 8'd0 && !window_full, "window empty after reset");
        check(!rebuild_pending && !rebuild_busy && !clear_busy, "no rebuild or clear after reset");

        // selection per slot type and decimation
        snap_en = 1'b1;
        decim = 8'd2;
        solve_enable = 1'b1;
        codebook_valid = 1'b1;
        mark = next_vector;
        phase_must = 2'd1;
        symbol(2'd0, 0);
        idle(40);
        symbol(2'd1, 8);
        symbol(2'd3, 8);
        symbol(2'd2, 8);
        symbol(2'd1, 8);
        snap_en = 1'b0;
        symbol(2'd3, 4);
        idle(2);
        snap_en = 1'b1;
        decim = 8'd0;
        phase_must = 2'd0;
        symbol(2'd3, 10);
        symbol(2'd0, 0);
        idle(20);
        decim = 8'd5;
        phase_must = 2'd1;
        symbol(2'd1, 13);
        symbol(2'd0, 0);
        idle(60);
        check(accepts + drops == ref_offers, "accepts and drops add up to offers");
        check(ref_offers == 3 + 3 + 3 + 10 + 3, "offer count per slot type and decimation");
        check_outcomes(mark, next_vector);

        // drop while the array is not ready
        qr_stall = 1'b1;
        mark = next_vector;
        mark_drops = drops;
        decim = 8'd0;
        phase_must = 2'd2;
        symbol(2'd3, 6);
        symbol(2'd0, 0);
        idle(20);
        check(drops - mark_drops == 6, "every offer dropped while not ready");
        check_outcomes(mark, next_vector);
        qr_stall = 1'b0;

        // fill and wrap at 256
        decim = 8'd1;
        phase_must = 2'd1;
        mark = next_vector;
        for (n = 0; n < 20; n = n + 1)
            symbol(2'd3, 30);
        symbol(2'd0, 0);
        idle(40);
        check_outcomes(mark, next_vector);
        check(written == 9'd256 && window_full, "written saturates at 256");
        check(slot_ptr == ref_ptr[7:0] && ref_ptr == (accepts % 256), "slot pointer wraps");
        check(transfers == accepts, "every accepted snapshot reached the array");

        // rebuild on command, started by a data strobe
        pulse_rebuild;
        idle(2);
        check(rebuild_pending && !rebuild_busy, "rebuild pending after the command");
        symbol(2'd1, 5);
        check(rebuild_pending && !rebuild_busy, "rebuild waits for a data strobe");
        qr_interval = 8;
        mark = replays;
        symbol(2'd2, 10);
        check(rebuild_busy && !rebuild_pending, "rebuild running after the data strobe");
        mark_written = written;
        mark_ptr = slot_ptr;
        phase_must = 2'd2;
        mark_drops = next_vector;
        symbol(2'd3, 40);
        check(rebuild_busy, "rebuild still replaying");
        check_outcomes(mark_drops, next_vector);
        phase_must = 2'd1;
        symbol(2'd0, 0);
        for (n = 0; n < 400 && rebuild_busy; n = n + 1)
            idle(10);
        idle(20);
        check(!rebuild_busy && !clear_busy, "rebuild finished");
        check(replays - mark == 256, "rebuild replayed every written slot");
        qr_interval = 3;
        check(written == mark_written && slot_ptr == mark_ptr, "rebuild keeps the window");
        mark = next_vector;
        symbol(2'd3, 6);
        symbol(2'd0, 0);
        idle(30);
        check_outcomes(mark, next_vector);

        // rebuild period
        rebuild_period = 16'd8;
        mark = next_vector;
        symbol(2'd3, 6);
        symbol(2'd0, 0);
        idle(20);
        check(!rebuild_pending, "no rebuild before the period");
        symbol(2'd1, 4);
        symbol(2'd0, 0);
        idle(20);
        check(rebuild_pending, "rebuild due after the period");
        ref_pending = 1'b1;
        rebuild_period = 16'd0;
        check_outcomes(mark, next_vector);

        // a window clear during the replay stops it and clears the window
        mark = replays;
        mark_written = written;
        mark_cut = replays_cut;
        symbol(2'd2, 10);
        idle(100);
        check(rebuild_busy && replays > mark, "replay running before the window clear");
        wait_transfer;
        idle(1);
        pulse_window_clear;
        for (n = 0; n < 40 && clear_busy; n = n + 1)
            idle(5);
        idle(10);
        check(!rebuild_busy && !clear_busy && written == 9'd0, "window clear stops the replay and clears the window");
        check(replays_cut > mark_cut && replays - mark + replays_cut - mark_cut == mark_written, "replay cut by the window clear");
        pulse_rebuild;

        // a window clear cancels the pending rebuild and waits for the array
        qr_depth = 150;
        mark = next_vector;
        clear_at_vector = next_vector + 3;
        phase_must = 2'd0;
        symbol(2'd3, 30);
        check(!rebuild_pending, "window clear cancels a pending rebuild");
        symbol(2'd0, 0);
        check(clear_busy, "clear still waiting for the array");
        rebuild_cmd = 1'b1;
        idle(1);
        for (n = 0; n < 100 && clear_busy; n = n + 1)
            idle(5);
        check(!rebuild_pending, "rebuild command during a clear is ignored");
        idle(10);
        check(!clear_busy && written == 9'd0 && slot_ptr == 8'd0 && !window_full, "window clear resets the window");
        check(outcome[clear_at_vector - 1] == 2'd1, "snapshot in flight at the clear reached the array");
        check_outcomes(mark, next_vector);
        symbol(2'd0, 0);
        idle(200);
        check(qr_empty, "array idle before the second clear");
        mark = next_vector;
        clear_at_vector = next_vector + 1;
        symbol(2'd3, 30);
        symbol(2'd0, 0);
        for (n = 0; n < 100 && clear_busy; n = n + 1)
            idle(5);
        idle(10);
        check(outcome[clear_at_vector - 1] == 2'd1, "snapshot in the window sequence at the clear reached the array");
        check(!clear_busy && written == 9'd0 && slot_ptr == 8'd0, "second window clear resets the window");
        check_outcomes(mark, next_vector);
        qr_depth = 12;
        clear_at_vector = -1;

        // rebuild of a part-filled window
        phase_must = 2'd1;
        decim = 8'd1;
        mark = next_vector;
        symbol(2'd3, 10);
        symbol(2'd0, 0);
        idle(20);
        check(written == 9'd5, "five slots written after the clear");
        pulse_rebuild;
        mark = replays;
        symbol(2'd2, 4);
        symbol(2'd0, 0);
        for (n = 0; n < 40 && rebuild_busy; n = n + 1)
            idle(10);
        idle(10);
        check(replays - mark == 5 && !rebuild_busy, "part-filled window replayed");
        check(written == 9'd5 && slot_ptr == 8'd5, "part-filled window kept");

        // vectors with longer gaps, so a vector can start while a snapshot
        // is still being written and end after it has left
        qr_interval = 0;
        decim = 8'd0;
        phase_must = 2'd0;
        mark = next_vector;
        symbol_gapped(2'd3, 24);
        symbol(2'd0, 0);
        idle(20);
        check_outcomes(mark, next_vector);
        qr_interval = 3;
        decim = 8'd1;

        // a window clear merges into a rebuild's drain
        qr_depth = 100;
        pulse_rebuild;
        symbol(2'd3, 6);
        mark = replays;
        strobe_cycle(2'd2);
        idle(3);
        check(rebuild_busy && clear_busy && !qr_clear_req, "rebuild draining the array");
        pulse_window_clear;
        for (n = 0; n < 40 && clear_busy; n = n + 1)
            idle(5);
        idle(5);
        check(!rebuild_busy && !clear_busy && written == 9'd0 && replays == mark, "window clear merged into the rebuild drain");
        qr_depth = 12;

        // BIST during a rebuild's drain ends the rebuild at once
        qr_depth = 100;
        pulse_rebuild;
        symbol(2'd3, 6);
        strobe_cycle(2'd2);
        idle(3);
        check(rebuild_busy && clear_busy, "rebuild draining before BIST");
        bist_rise_at = $time / 10;
        idle(3);
        check(bist_busy && !rebuild_busy && clear_busy, "BIST ends the rebuild, the drain goes on");
        for (n = 0; n < 40 && clear_busy; n = n + 1)
            idle(5);
        bist_busy = 1'b0;
        bist_rise_at = -1;
        bist_end = 1'b1;
        ref_clear_window = 1'b1;
        ref_clear_active = 1'b1;
        clear_command_cycle = $time / 10;
        idle(1);
        for (n = 0; n < 40 && clear_busy; n = n + 1)
            idle(5);
        idle(5);
        check(!clear_busy && !rebuild_busy && written == 9'd0, "window cleared after BIST in a drain");
        qr_depth = 12;

        // BIST rising with the rebuild-start pulse cancels the rebuild
        pulse_rebuild;
        bist_rise_at = $time / 10 + 2;
        strobe_cycle(2'd2);
        idle(4);
        check(bist_busy && !rebuild_pending && !rebuild_busy && !clear_busy, "BIST with the rebuild-start pulse cancels the rebuild");
        idle(10);
        bist_busy = 1'b0;
        bist_rise_at = -1;
        bist_end = 1'b1;
        ref_clear_window = 1'b1;
        ref_clear_active = 1'b1;
        clear_command_cycle = $time / 10;
        idle(1);
        for (n = 0; n < 40 && clear_busy; n = n + 1)
            idle(5);
        idle(5);
        check(!clear_busy && written == 9'd0, "window cleared after that BIST run");

        // a window clear in the cycle that ends a rebuild's clear of the
        // factor, with a vector completing in the next cycle: the clears
        // merge and acceptance resumes at once
        phase_must = 2'd1;
        decim = 8'd0;
        symbol(2'd3, 6);
        symbol(2'd0, 0);
        idle(30);
        pulse_rebuild;
        check(qr_empty && written != 9'd0, "array idle and window written before the merge");
        mark = replays;
        merge_strobe = $time / 10;
        strobe_cycle(2'd2);
        idle(2);
        strobe_cycle(2'd3);
        clear_at_vector = next_vector;
        clear_beat = 3;
        merge_vector = next_vector;
        send_vector;
        clear_at_vector = -1;
        clear_beat = 0;
        symbol(2'd0, 0);
        idle(30);
        check(clear_done_cycle == merge_strobe + 7, "factor clear ends as planned");
        check(outcome[merge_vector] == 2'd1 && replays == mark && written == 9'd1, "vector accepted right after merged clears");
        decim = 8'd1;

        // and into its clear of the factor
        phase_must = 2'd1;
        symbol(2'd3, 6);
        symbol(2'd0, 0);
        idle(20);
        pulse_rebuild;
        mark = replays;
        strobe_cycle(2'd2);
        while (!qr_clear_req)
            idle(1);
        pulse_window_clear;
        for (n = 0; n < 40 && clear_busy; n = n + 1)
            idle(5);
        idle(5);
        check(!rebuild_busy && !clear_busy && written == 9'd0 && replays == mark, "window clear merged into the rebuild's clear");

        // clamp request, then BIST rises in the t1 cycle of a strobe that
        // finds every shadow bank complete, a swap due, the codebook valid
        // and the solver idle behind its closed gate
        solver_delay = 0;
        symbol(2'd3, 4);
        solve_enable = 1'b0;
        symbol(2'd3, 10);
        solve_enable = 1'b1;

        // The clamp is raised two cycles after the last beat, so that only
        // the array gate's enable covers its count in the register file.
        idle(2);
        clamp_request = 1'b1;
        idle(6);
        check(rebuild_pending, "clamp requests a rebuild");
        ref_pending = 1'b1;
        idle(20);
        check(!model_busy && model_complete == 4'hf && !en_solver, "complete banks and a stopped solver before BIST");
        phase_must = 2'd2;
        mark = next_vector;
        mark_aborts = model_aborts;
        bist_rise_at = $time / 10 + 1;
        symbol(2'd3, 10);
        check(bist_busy && !rebuild_pending, "BIST cancels a pending rebuild");
        check(model_aborts - mark_aborts == 1 && model_complete == 4'd0, "abort reached the gated solver");
        codebook_valid = 1'b0;
        rebuild_cmd = 1'b1;
        idle(1);
        window_clear = 1'b1;
        idle(3);
        check(!rebuild_pending && !clear_busy, "rebuild and window clear ignored during BIST");
        symbol(2'd2, 4);
        symbol(2'd3, 6);
        check_outcomes(mark, next_vector);
        symbol(2'd0, 0);
        idle(10);
        bist_busy = 1'b0;
        bist_rise_at = -1;
        bist_end = 1'b1;
        ref_clear_window = 1'b1;
        ref_clear_active = 1'b1;
        clear_command_cycle = $time / 10;
        idle(1);
        for (n = 0; n < 20 && clear_busy; n = n + 1)
            idle(5);
        idle(5);
        check(!clear_busy && written == 9'd0 && slot_ptr == 8'd0, "window cleared after BIST");
        codebook_valid = 1'b1;
        solver_delay = 0;
        phase_must = 2'd1;

        // rebuild of an empty window ends with its clear of the factor
        mark = replays;
        pulse_rebuild;
        strobe_cycle(2'd2);
        while (!qr_clear_done)
            idle(1);
        idle(1);
        check(!rebuild_busy && !clear_busy, "empty rebuild ends with its clear");
        idle(30);
        check(replays == mark && !rebuild_pending && written == 9'd0, "rebuild of an empty window");

        // no solve while disabled or with the codebook invalid
        mark = requests_seen;
        solve_enable = 1'b0;
        symbol(2'd3, 4);
        symbol(2'd2, 4);
        solve_enable = 1'b1;
        codebook_valid = 1'b0;
        symbol(2'd3, 4);
        symbol(2'd2, 4);
        codebook_valid = 1'b1;
        symbol(2'd0, 0);
        idle(10);
        check(requests_seen == mark, "no solve request while disabled or without a codebook");

        // swap marker with the last weight word one cycle before the strobe
        symbol(2'd3, 10);
        cycle_now = $time / 10;
        solver_hold_until = cycle_now + 5 * 10 - 36;
        mark = swaps_seen;
        symbol(2'd3, 10);
        symbol(2'd3, 10);
        idle(4);
        check(swaps_seen - mark >= 1, "swap with the last word just in time");

        // and one cycle too late: a miss, then a swap at the next strobe
        cycle_now = $time / 10;
        solver_hold_until = cycle_now + 1 + 5 * 10 - 35;
        mark = misses_seen;
        idle(1);
        symbol(2'd2, 10);
        symbol(2'd3, 10);
        symbol(2'd3, 10);
        idle(4);
        check(misses_seen - mark >= 1, "miss with the last word one cycle late");
        solver_hold_until = 0;

        // a held solve restarts its copy behind a stopped array clock
        solver_delay = 60;
        mark = copies_seen;
        symbol(2'd2, 10);
        symbol(2'd2, 10);
        symbol(2'd0, 0);
        idle(200);
        check(copies_seen - mark == 2 && copies_seen == model_copies, "held solve copy request reached the gated array");
        solver_delay = 0;

        // a due marker on a downlink strobe, then the next uplink samples
        symbol(2'd3, 12);
        mark = swaps_seen;
        symbol(2'd0, 0);
        idle(30);
        check(swaps_seen - mark == 1, "due marker sent on a downlink strobe");
        symbol(2'd2, 6);
        symbol(2'd0, 0);

        // BIST during a replay, in the t1 cycle of a strobe with a swap due
        // and the banks still incomplete
        idle(60);
        solver_delay = 400;
        mark = replays;
        mark_written = written;
        mark_cut = replays_cut;
        mark_aborts = model_aborts;
        pulse_rebuild;
        phase_must = 2'd0;
        bist_rise_at = $time / 10 + 5 * 10 + 1;
        symbol(2'd2, 10);
        check(rebuild_busy && replays > mark, "replay running before BIST");
        symbol(2'd3, 6);
        idle(30);
        check(!rebuild_busy && replays_cut > mark_cut && replays - mark + replays_cut - mark_cut == mark_written, "BIST stops the replay");
        check(model_aborts - mark_aborts == 1 && !model_busy, "abort of a waiting solve reached the solver");
        bist_busy = 1'b0;
        bist_rise_at = -1;
        bist_end = 1'b1;
        ref_clear_window = 1'b1;
        ref_clear_active = 1'b1;
        clear_command_cycle = $time / 10;
        idle(1);
        for (n = 0; n < 20 && clear_busy; n = n + 1)
            idle(5);
        idle(5);
        check(!clear_busy && !rebuild_busy && written == 9'd0, "window cleared after the second BIST run");
        solver_delay = 0;
        phase_must = 2'd1;
        symbol(2'd3, 6);
        symbol(2'd0, 0);

        // BIST raised in the cycle after a replay transfer
        symbol(2'd3, 40);
        symbol(2'd0, 0);
        idle(20);
        mark = replays;
        mark_written = written;
        mark_cut = replays_cut;
        pulse_rebuild;
        strobe_cycle(2'd2);
        idle(60);
        check(rebuild_busy && replays > mark, "replay running before the third BIST run");
        wait_transfer;
        bist_rise_at = $time / 10 + 1;
        idle(2);
        check(bist_busy, "third BIST run started");
        idle(30);
        check(!rebuild_busy && replays_cut > mark_cut && replays - mark + replays_cut - mark_cut == mark_written, "BIST after a transfer stops the replay");
        bist_busy = 1'b0;
        bist_rise_at = -1;
        bist_end = 1'b1;
        ref_clear_window = 1'b1;
        ref_clear_active = 1'b1;
        clear_command_cycle = $time / 10;
        idle(1);
        for (n = 0; n < 20 && clear_busy; n = n + 1)
            idle(5);
        idle(5);
        check(!clear_busy && written == 9'd0, "window cleared after the third BIST run");
        symbol(2'd0, 0);
        idle(20);

        // downlink quiet: every gate closed
        noise = 1'b0;
        idle(80);
        check(en_beam == 4'd0 && !en_qr && !en_solver, "all gates closed in a quiet downlink slot");
        check(!en_broadcast && !en_out && !en_memory && !en_bist && !en_registers, "new gates closed in a quiet downlink slot");
        check(!model_busy && qr_empty && !qr_offer, "solver and array idle in the downlink slot");

        // totals
        check(expect_head == expect_tail, "every expected snapshot reached the array");
        check(beam_head == beam_tail, "every vector gave one beam sample");
        check(transfers == accepts + replays, "array transfers are accepts and replays");
        check(swaps_seen == swaps_expected && model_swaps == swaps_expected, "swap pulses reached the gated solver");
        check(misses_seen == misses_expected, "swap misses");
        check(requests_seen == requests_expected && model_solves == requests_expected, "solve requests reached the gated solver");
        check(aborts_seen == 5 && model_aborts == 5, "one abort per BIST run");
        check(copies_seen == model_copies && model_copies > 0, "copy requests reached the gated array");
        check(misses_expected > 0 && swaps_expected > 3, "swaps and misses exercised");
        check(accepts + drops == ref_offers, "offers add up at the end");
        check(replays == replays_expected, "replay count");

        for (n = 0; n < 25; n = n + 1) begin
            $display("assertion %0d, %0d hits, %0d failed", n, assert_hits[n], assert_fails[n]);
            if (assert_fails[n] > 0 || assert_hits[n] == 0) begin
                failed = failed + 1;
                if (assert_hits[n] == 0)
                    $display("FAIL: assertion %0d never exercised", n);
            end else
                passed = passed + 1;
        end

        $display("vectors %0d, offers %0d, accepts %0d, drops %0d, replays %0d, swaps %0d, misses %0d",
                 next_vector, ref_offers, accepts, drops, replays, swaps_seen, misses_seen);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // time limit
    initial begin
        #5000000;
        $display("FAIL: time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
