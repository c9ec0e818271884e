`timescale 1ns/1ps

module combiner_tb;

    // register map
    localparam [15:0] CAPABILITY      = 16'h0000;
    localparam [15:0] CONTROL         = 16'h0001;
    localparam [15:0] COMMAND         = 16'h0002;
    localparam [15:0] SNAP_DECIM      = 16'h0003;
    localparam [15:0] DIAG_LOAD       = 16'h0004;
    localparam [15:0] REBUILD_PERIOD  = 16'h0005;
    localparam [15:0] OUT_SHIFT       = 16'h0006;
    localparam [15:0] BEAM_DIR0       = 16'h0008;
    localparam [15:0] STATUS          = 16'h0010;
    localparam [15:0] BIST_RESULT     = 16'h0011;
    localparam [15:0] ACCEPT_COUNT    = 16'h0012;
    localparam [15:0] DROP_COUNT      = 16'h0013;
    localparam [15:0] SWAP_MISS_COUNT = 16'h0014;
    localparam [15:0] CLAMP_COUNT     = 16'h0015;
    localparam [15:0] SOLVE_COUNT     = 16'h0016;
    localparam [15:0] SOLVE_SEQ       = 16'h0017;
    localparam [15:0] WINDOW          = 16'h0018;
    localparam [15:0] BEAM_SHIFT      = 16'h0019;
    localparam [15:0] BIST_CYCLES     = 16'h001A;
    localparam [15:0] CODEBOOK        = 16'h0100;
    localparam [15:0] WEIGHTS         = 16'h0200;
    localparam [15:0] RING_STATUS     = 16'hFF00;

    localparam [31:0] WINDOW_CLEAR   = 32'h01;
    localparam [31:0] BIST_START     = 32'h02;
    localparam [31:0] REBUILD        = 32'h04;
    localparam [31:0] CODEBOOK_VALID = 32'h08;
    localparam [31:0] CLEAR_FLAGS    = 32'h10;

    // ring operations and status
    localparam [1:0] RING_WRITE = 2'd1;
    localparam [1:0] RING_READ  = 2'd2;
    localparam [1:0] RING_FETCH = 2'd3;
    localparam [1:0] DONE       = 2'd1;
    localparam [1:0] BUSY       = 2'd2;
    localparam [1:0] ERROR      = 2'd3;
    localparam [3:0] NODE       = 4'd1;

    // plan operations, as written by the case generator
    localparam [7:0] OP_HEADER = 8'h01;
    localparam [7:0] OP_SYMBOL = 8'h02;
    localparam [7:0] OP_WRITE  = 8'h03;
    localparam [7:0] OP_EXPECT = 8'h04;
    localparam [7:0] OP_POLL   = 8'h05;
    localparam [7:0] OP_SYNC   = 8'h06;
    localparam [7:0] OP_CUSTOM = 8'h07;
    localparam [7:0] OP_END    = 8'h0F;
    localparam [7:0] OP_TRACK  = 8'h80;

    localparam [7:0] SOLVE         = 8'h01;
    localparam [7:0] NO_TRACK      = 8'h02;
    localparam [7:0] MARK_UPLINK   = 8'h08;
    localparam [7:0] MARK_DOWNLINK = 8'h10;

    localparam integer CUSTOM_INTERVAL         = 1;
    localparam integer CUSTOM_OFFERED          = 2;
    localparam integer CUSTOM_CLEAR_IN_SYMBOL  = 3;
    localparam integer CUSTOM_WRITTEN_IS_SEQ   = 4;
    localparam integer CUSTOM_BIST_RUN         = 5;
    localparam integer CUSTOM_BIST_IN_SOLVE    = 6;
    localparam integer CUSTOM_BIST_AFTER_SOLVE = 7;
    localparam integer CUSTOM_COMMIT_SWEEP     = 8;
    localparam integer CUSTOM_HELD_SOLVE       = 9;
    localparam integer CUSTOM_CORE_RESET       = 10;
    localparam integer CUSTOM_RING_RESET       = 11;
    localparam integer CUSTOM_REGISTERS        = 12;
    localparam integer CUSTOM_STOP_IF_FAULT    = 13;
    localparam integer CUSTOM_SPIKE_CLAMP      = 14;

    localparam integer LATENCY = 10;
    localparam integer PLAN_SIZE = 4096;
    localparam integer ROW_SIZE = 1024;
    localparam integer BANKS = 64;
    localparam integer QUEUE = 256;

    // ports
    reg          clk;
    reg          rst_n;
    reg          samp_valid;
    reg          samp_first;
    reg  [47:0]  samp_data;
    reg          sym_strobe;
    reg  [1:0]   slot_type;
    wire         beam_valid;
    wire [127:0] beam_data;
    reg          ring_clk;
    reg          ring_rst_n;
    reg          ring_in_valid;
    reg  [15:0]  ring_in_data;
    wire         ring_out_valid;
    wire [15:0]  ring_out_data;
    wire [49:0]  scan_out;

    combiner dut (
        .clk(clk),
        .rst_n(rst_n),
        .samp_valid(samp_valid),
        .samp_first(samp_first),
        .samp_data(samp_data),
        .sym_strobe(sym_strobe),
        .slot_type(slot_type),
        .beam_valid(beam_valid),
        .beam_data(beam_data),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(50'd0),
        .scan_out(scan_out)
    );

    // run options
    string  test_name;
    string  fault_name;
    integer fault_port;
    real    period_ns;

    // clocks
    // ring_clk starts 7.3 ns late, which is no multiple of the core period,
    // so the two clocks drift against each other as in the system.
    initial begin
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 13.02;
        forever #(period_ns / 2.0) clk = !clk;
    end

    initial begin
        ring_clk = 1'b0;
        #7.3;
        forever #25.0 ring_clk = !ring_clk;
    end

    integer cycle;

    initial cycle = 0;

    always @(posedge clk)
        cycle = cycle + 1;

    // failures
    integer errors;
    integer checks;

    initial errors = 0;
    initial checks = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 40)
            $display("error: cycle %0d (%0.0f ns): %s", cycle, $realtime, message);
        else if (errors == 41)
            $display("error: further errors not shown");
    endtask

    task automatic check_equal(input string what, input [31:0] seen, input [31:0] expected,
                               input [31:0] mask);
        checks = checks + 1;
        if ((seen & mask) != (expected & mask))
            fail($sformatf("%s: expected 0x%08h, seen 0x%08h (mask 0x%08h)", what,
                           expected & mask, seen & mask, mask));
    endtask

    // case files
    reg [159:0]  plan [0:PLAN_SIZE-1];
    reg [831:0]  scenes [0:15];
    reg [1215:0] rows [0:ROW_SIZE-1];
    reg [31:0]   codebook_file [0:511];
    reg [519:0]  beam_points [0:63];
    reg [1055:0] vector_points [0:15];

    task automatic load_cases;
        string base;
        integer k;

        // The point lists end at the first empty entry, so every entry is
        // cleared before the files are read.
        for (k = 0; k < 64; k = k + 1)
            beam_points[k] = '0;
        for (k = 0; k < 16; k = k + 1)
            vector_points[k] = '0;

        base = {"tests/cases/", test_name};
        $readmemh({base, "_plan.hex"}, plan);
        $readmemh({base, "_scenes.hex"}, scenes);
        $readmemh({base, "_rows.hex"}, rows);
        $readmemh("tests/cases/codebook.hex", codebook_file);
        $readmemh("tests/cases/beam_points.hex", beam_points);
        $readmemh("tests/cases/vector_points.hex", vector_points);
        if (plan[0][159:152] !== OP_HEADER)
            fail({"no plan read from ", base, "_plan.hex"});
    endtask

    // scene source
    // Every vector is drawn from a xorshift32 stream seeded per symbol and
    // shaped by the symbol's scene, exactly as the case generator does it,
    // so that the generator knows every snapshot the design is offered.
    reg [31:0] prng;

    function automatic [31:0] xorshift(input [31:0] state);
        reg [31:0] x;
        x = state;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        return x;
    endfunction

    function automatic integer byte_sum(input [31:0] draw);
        return draw[7:0] + draw[15:8] + draw[23:16] + draw[31:24] - 510;
    endfunction

    function automatic longint part_i(input [31:0] word);
        return longint'($signed(word[15:0]));
    endfunction

    function automatic longint part_q(input [31:0] word);
        return longint'($signed(word[31:16]));
    endfunction

    function automatic [11:0] sat12(input longint value);
        if (value > 2047)
            return 12'h7FF;
        if (value < -2048)
            return 12'h800;
        return value[11:0];
    endfunction

    function automatic [191:0] make_vector(input integer scene);
        reg [31:0]   draw [0:8];
        reg [831:0]  s;
        reg [31:0]   w;
        reg [31:0]   v;
        reg [31:0]   u;
        reg [191:0]  vector;
        longint      wanted;
        longint      first;
        longint      second;
        longint      noise;
        longint      s_i;
        longint      s_q;
        longint      g [0:3];
        longint      acc_r;
        longint      acc_i;
        longint      n_i;
        longint      n_q;
        integer      k;
        integer      antenna;
        integer      noise_index;
        for (k = 0; k < 9; k = k + 1) begin
            prng = xorshift(prng);
            draw[k] = prng;
        end
        s = scenes[scene];
        wanted = longint'(s[831:816]);
        first = longint'(s[815:800]);
        second = longint'(s[799:784]);
        noise = longint'(s[783:768]);
        s_i = 2 * longint'(draw[0][1:0]) - 3;
        s_q = 2 * longint'(draw[0][3:2]) - 3;
        for (k = 0; k < 4; k = k + 1)
            g[k] = longint'(byte_sum(draw[k + 1]));
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            w = s[767 - 32 * antenna -: 32];
            v = s[767 - 32 * (antenna + 8) -: 32];
            u = s[767 - 32 * (antenna + 16) -: 32];
            acc_r = 256 * wanted * (s_i * part_i(w) - s_q * part_q(w))
                  + first * (g[0] * part_i(v) - g[1] * part_q(v))
                  + second * (g[2] * part_i(u) - g[3] * part_q(u));
            acc_i = 256 * wanted * (s_i * part_q(w) + s_q * part_i(w))
                  + first * (g[0] * part_q(v) + g[1] * part_i(v))
                  + second * (g[2] * part_q(u) + g[3] * part_i(u));
            noise_index = 2 * antenna;
            n_i = ((longint'(draw[5 + noise_index / 4][8 * (noise_index % 4) +: 8]) - 128) * noise) >>> 7;
            noise_index = 2 * antenna + 1;
            n_q = ((longint'(draw[5 + noise_index / 4][8 * (noise_index % 4) +: 8]) - 128) * noise) >>> 7;
            vector[24 * antenna +: 12] = sat12(((acc_r + (64'sd1 <<< 22)) >>> 23) + n_i);
            vector[24 * antenna + 12 +: 12] = sat12(((acc_i + (64'sd1 <<< 22)) >>> 23) + n_q);
        end
        return vector;
    endfunction

    // weight banks
    // Bank 0 holds the reset state (all zero). Solved rows are copied into
    // banks 1 to 63 in turn, and a bank is reused only long after its
    // samples have left the pipeline.
    reg [31:0] bank_words [0:BANKS*32-1];
    reg [4:0]  bank_shift [0:BANKS*4-1];
    integer    bank_next;

    function automatic [15:0] round_sat16(input longint acc, input integer shift);
        longint value;
        value = acc;
        if (shift > 0)
            value = value + (64'sd1 <<< (shift - 1));
        value = value >>> shift;
        if (value > 32767)
            return 16'h7FFF;
        if (value < -32768)
            return 16'h8000;
        return value[15:0];
    endfunction

    function automatic [31:0] beam_value(input [191:0] vector, input integer bank, input integer b);
        longint acc_i;
        longint acc_q;
        longint x_i;
        longint x_q;
        longint w_i;
        longint w_q;
        integer antenna;
        reg [31:0] word;
        acc_i = 0;
        acc_q = 0;
        for (antenna = 0; antenna < 8; antenna = antenna + 1) begin
            x_i = longint'($signed(vector[24 * antenna +: 12]));
            x_q = longint'($signed(vector[24 * antenna + 12 +: 12]));
            word = bank_words[bank * 32 + b * 8 + antenna];
            w_i = part_i(word);
            w_q = part_q(word);
            acc_i = acc_i + w_i * x_i - w_q * x_q;
            acc_q = acc_q + w_i * x_q + w_q * x_i;
        end
        return {round_sat16(acc_q, bank_shift[bank * 4 + b]), round_sat16(acc_i, bank_shift[bank * 4 + b])};
    endfunction

    function automatic [127:0] beam_expected(input [191:0] vector, input integer bank);
        integer b;
        reg [127:0] word;
        for (b = 0; b < 4; b = b + 1)
            word[32 * b +: 32] = beam_value(vector, bank, b);
        return word;
    endfunction

    function automatic [31:0] row_word(input integer row, input integer b, input integer antenna);
        return rows[row][1151 - 288 * b - 32 - 32 * antenna -: 32];
    endfunction

    function automatic [4:0] row_shift(input integer row, input integer b);
        return rows[row][1151 - 288 * b - 27 -: 5];
    endfunction

    function automatic integer bank_from_row(input integer row);
        integer b;
        integer antenna;
        bank_next = bank_next % (BANKS - 1) + 1;
        for (b = 0; b < 4; b = b + 1) begin
            for (antenna = 0; antenna < 8; antenna = antenna + 1)
                bank_words[bank_next * 32 + b * 8 + antenna] = row_word(row, b, antenna);
            bank_shift[bank_next * 4 + b] = row_shift(row, b);
        end
        return bank_next;
    endfunction

    task automatic clear_banks;
        integer k;
        for (k = 0; k < BANKS * 32; k = k + 1)
            bank_words[k] = 32'd0;
        for (k = 0; k < BANKS * 4; k = k + 1)
            bank_shift[k] = 5'd0;
        bank_next = 0;
    endtask

    // expected beam samples
    // Each vector driven in full is queued with the cycle of its beat 3 and
    // the banks that may be active for it. Up to four candidate banks share
    // a group; the first sample of the group that tells them apart decides
    // for the whole group.
    reg [191:0] queue_vector [0:QUEUE-1];
    integer     queue_cycle [0:QUEUE-1];
    integer     queue_bank [0:QUEUE*4-1];
    integer     queue_group [0:QUEUE-1];
    integer     queue_symbol [0:QUEUE-1];
    reg         queue_paced [0:QUEUE-1];
    integer     queue_head;
    integer     queue_tail;

    integer     group_count;
    integer     group_choice [0:255];

    integer     active_bank;
    integer     active_group;
    integer     active_choices [0:3];
    integer     pending_bank;
    integer     swaps_all_beams;

    integer     beams_seen;
    integer     latency_max;
    integer     interval_max;
    integer     last_beam_cycle;
    reg [127:0] last_beam_data;
    reg         hold_valid;
    reg         monitor_on = 1'b0;
    integer     symbol_index;
    integer     symbol_beams [0:1023];
    reg [1:0]   symbol_slot [0:1023];
    real        uplink_window_ns;
    real        downlink_window_ns;
    integer     uplink_window_cycles;
    integer     downlink_window_cycles;
    integer     symbol_vectors [0:1023];
    integer     last_beat3;

    task automatic queue_vector_push(input [191:0] vector, input integer beat3);
        integer k;
        if (queue_tail - queue_head >= QUEUE) begin
            fail("expected-sample queue overflow");
            return;
        end
        queue_vector[queue_tail % QUEUE] = vector;
        queue_cycle[queue_tail % QUEUE] = beat3;
        for (k = 0; k < 4; k = k + 1)
            queue_bank[(queue_tail % QUEUE) * 4 + k] = active_group >= 0 ? active_choices[k] : (k == 0 ? active_bank : -1);
        queue_group[queue_tail % QUEUE] = active_group;
        queue_symbol[queue_tail % QUEUE] = symbol_index;
        queue_paced[queue_tail % QUEUE] = beat3 - last_beat3 == 5;
        last_beat3 = beat3;
        queue_tail = queue_tail + 1;
        if (symbol_index < 1024)
            symbol_vectors[symbol_index] = symbol_vectors[symbol_index] + 1;
    endtask

    task automatic queue_flush;
        queue_head = queue_tail;
        hold_valid = 1'b0;
    endtask

    function automatic integer resolved_bank(input integer slot);
        integer group;
        group = queue_group[slot];
        if (group < 0)
            return queue_bank[slot * 4];
        if (group_choice[group] >= 0)
            return group_choice[group];
        return -1;
    endfunction

    task automatic match_beam;
        integer     slot;
        integer     latency;
        integer     bank;
        integer     k;
        integer     match_count;
        integer     choice;
        reg [127:0] expected;
        slot = queue_head % QUEUE;
        latency = cycle - queue_cycle[slot];
        checks = checks + 1;
        if (latency != LATENCY)
            fail($sformatf("beam sample of the vector with beat 3 in cycle %0d came after %0d cycles, expected %0d",
                           queue_cycle[slot], latency, LATENCY));
        if (latency > latency_max)
            latency_max = latency;
        if (queue_paced[slot] && last_beam_cycle >= 0 && cycle - last_beam_cycle > interval_max)
            interval_max = cycle - last_beam_cycle;
        bank = resolved_bank(slot);
        if (bank >= 0) begin
            expected = beam_expected(queue_vector[slot], bank);
            if (beam_data !== expected)
                fail($sformatf("beam sample of symbol %0d (beat 3 in cycle %0d, bank %0d): expected %032h, seen %032h",
                               queue_symbol[slot], queue_cycle[slot], bank, expected, beam_data));
        end else begin
            match_count = 0;
            choice = -1;
            for (k = 0; k < 4; k = k + 1) begin
                bank = queue_bank[slot * 4 + k];
                if (bank >= 0 && beam_data === beam_expected(queue_vector[slot], bank)) begin
                    if (choice < 0 || bank_words_differ(choice, bank))
                        match_count = match_count + 1;
                    if (choice < 0)
                        choice = bank;
                end
            end
            if (match_count == 0)
                fail($sformatf("beam sample of symbol %0d (beat 3 in cycle %0d) matches none of the candidate weight sets %0d %0d %0d %0d: seen %032h",
                               queue_symbol[slot], queue_cycle[slot], queue_bank[slot * 4], queue_bank[slot * 4 + 1],
                               queue_bank[slot * 4 + 2], queue_bank[slot * 4 + 3], beam_data));
            else if (match_count == 1 || !candidates_distinct(slot)) begin
                group_choice[queue_group[slot]] = choice;
                $display("note: cycle %0d: weight group %0d resolved to bank %0d", cycle, queue_group[slot], choice);
            end
        end
        if (queue_symbol[slot] < 1024)
            symbol_beams[queue_symbol[slot]] = symbol_beams[queue_symbol[slot]] + 1;
        beams_seen = beams_seen + 1;
        last_beam_cycle = cycle;
        queue_head = queue_head + 1;
    endtask

    function automatic integer beams_changed(input integer a, input integer b);
        integer beam_index;
        integer antenna;
        integer changed;
        bit     differs;
        changed = 0;
        for (beam_index = 0; beam_index < 4; beam_index = beam_index + 1) begin
            differs = bank_shift[a * 4 + beam_index] != bank_shift[b * 4 + beam_index];
            for (antenna = 0; antenna < 8; antenna = antenna + 1)
                differs = differs || bank_words[a * 32 + beam_index * 8 + antenna] != bank_words[b * 32 + beam_index * 8 + antenna];
            changed = changed + differs;
        end
        return changed;
    endfunction

    function automatic bit bank_words_differ(input integer a, input integer b);
        integer k;
        for (k = 0; k < 32; k = k + 1)
            if (bank_words[a * 32 + k] != bank_words[b * 32 + k])
                return 1'b1;
        for (k = 0; k < 4; k = k + 1)
            if (bank_shift[a * 4 + k] != bank_shift[b * 4 + k])
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic bit candidates_distinct(input integer slot);
        integer j;
        integer k;
        for (j = 0; j < 4; j = j + 1)
            for (k = j + 1; k < 4; k = k + 1)
                if (queue_bank[slot * 4 + j] >= 0 && queue_bank[slot * 4 + k] >= 0
                    && bank_words_differ(queue_bank[slot * 4 + j], queue_bank[slot * 4 + k]))
                    return 1'b1;
        return 1'b0;
    endfunction

    always @(negedge clk) begin
        if (monitor_on) begin
            if (beam_valid === 1'b1) begin
                if (queue_head == queue_tail)
                    fail($sformatf("beam sample with no vector outstanding: %032h", beam_data));
                else if (cycle - queue_cycle[queue_head % QUEUE] < LATENCY - 3)
                    fail($sformatf("beam sample %0d cycles after beat 3 of the oldest outstanding vector",
                                   cycle - queue_cycle[queue_head % QUEUE]));
                else
                    match_beam;
                last_beam_data = beam_data;
                hold_valid = 1'b1;
            end else begin
                if (beam_valid !== 1'b0)
                    fail("beam_valid is unknown");
                if (hold_valid && beam_data !== last_beam_data)
                    fail("beam_data changed between beam samples");
                while (queue_head != queue_tail && cycle - queue_cycle[queue_head % QUEUE] > LATENCY + 3) begin
                    fail($sformatf("no beam sample for the vector of symbol %0d with beat 3 in cycle %0d",
                                   queue_symbol[queue_head % QUEUE], queue_cycle[queue_head % QUEUE]));
                    queue_head = queue_head + 1;
                end
            end
        end
    end

    // ring host
    reg [7:0] ring_tag;

    // The ring is shared by the control thread and the timed side threads.
    // Tickets serve them in order, so a thread that polls cannot starve one
    // that has to send a frame at a given time.
    integer ring_ticket;
    integer ring_serving;

    task automatic ring_acquire;
        integer ticket;
        ticket = ring_ticket;
        ring_ticket = ring_ticket + 1;
        while (ring_serving != ticket)
            @(negedge ring_clk);
    endtask

    task automatic ring_release;
        ring_serving = ring_serving + 1;
    endtask

    // one frame and an idle beat, with the beats forwarded two cycles later
    task automatic ring_frame(input [15:0] b0, input [15:0] b1, input [15:0] b2, input [15:0] b3,
                              output [15:0] o0, output [15:0] o1, output [15:0] o2, output [15:0] o3);
        reg [3:0] valid_seen;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = b0;
        @(negedge ring_clk);
        ring_in_data = b1;
        @(negedge ring_clk);
        ring_in_data = b2;
        o0 = ring_out_data;
        valid_seen[0] = ring_out_valid;
        @(negedge ring_clk);
        ring_in_data = b3;
        o1 = ring_out_data;
        valid_seen[1] = ring_out_valid;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        o2 = ring_out_data;
        valid_seen[2] = ring_out_valid;
        @(negedge ring_clk);
        o3 = ring_out_data;
        valid_seen[3] = ring_out_valid;
        if (valid_seen !== 4'b1111)
            fail($sformatf("ring_out_valid during a forwarded frame was %b, expected 1111", valid_seen));
    endtask

    task automatic ring_access(input [1:0] op, input [15:0] address, input [31:0] data,
                               output [1:0] status, output [31:0] read_data);
        reg [15:0] o0;
        reg [15:0] o1;
        reg [15:0] o2;
        reg [15:0] o3;
        reg [15:0] header;
        ring_tag = ring_tag + 8'd1;
        header = {NODE, op, 2'b00, ring_tag};
        ring_frame(header, address, data[31:16], data[15:0], o0, o1, o2, o3);
        status = o0[9:8];
        read_data = {o2, o3};
        if ({o0[15:10], o0[7:0]} !== {header[15:10], header[7:0]})
            fail($sformatf("ring frame header returned as %04h for %04h", o0, header));
        if (o1 !== address)
            fail($sformatf("ring frame address returned as %04h for %04h", o1, address));
        if ((op != RING_FETCH || status != DONE) && {o2, o3} !== data)
            fail($sformatf("ring frame op %0d, status %0d: data returned as %04h%04h for %08h", op, status, o2, o3,
                           data));
        if (status == 2'd0)
            fail($sformatf("ring frame op %0d to %04h came back without status", op, address));
    endtask

    task automatic ring_write_status(input [15:0] address, input [31:0] data, output [1:0] status);
        reg [31:0] unused;
        integer tries;
        ring_acquire;
        tries = 0;
        status = BUSY;
        while (status == BUSY && tries < 200) begin
            ring_access(RING_WRITE, address, data, status, unused);
            tries = tries + 1;
        end
        if (status == BUSY)
            fail($sformatf("write to %04h still busy after %0d tries", address, tries));
        ring_release;
    endtask

    task automatic reg_write(input [15:0] address, input [31:0] data);
        reg [1:0] status;
        ring_write_status(address, data, status);
        if (status != DONE)
            fail($sformatf("write of %08h to %04h returned status %0d", data, address, status));
    endtask

    // read request, then fetches until the read has completed
    task automatic ring_read_status(input [15:0] address, output [31:0] data, output [1:0] status);
        integer tries;
        ring_acquire;
        tries = 0;
        status = BUSY;
        while (status == BUSY && tries < 200) begin
            ring_access(RING_READ, address, 32'd0, status, data);
            tries = tries + 1;
        end
        if (status == BUSY)
            fail($sformatf("read request of %04h still busy after %0d tries", address, tries));
        if (status == DONE) begin
            tries = 0;
            status = BUSY;
            while (status == BUSY && tries < 400) begin
                ring_access(RING_FETCH, address, 32'd0, status, data);
                tries = tries + 1;
            end
            if (status == BUSY)
                fail($sformatf("fetch of %04h still busy after %0d tries", address, tries));
        end
        ring_release;
    endtask

    task automatic reg_read(input [15:0] address, output [31:0] data);
        reg [1:0] status;
        ring_read_status(address, data, status);
        if (status != DONE)
            fail($sformatf("read of %04h returned status %0d", address, status));
    endtask

    task automatic reg_expect(input [15:0] address, input [31:0] expected, input [31:0] mask);
        reg [31:0] data;
        reg_read(address, data);
        check_equal($sformatf("register %04h", address), data, expected, mask);
    endtask

    task automatic reg_poll(input [15:0] address, input [31:0] expected, input [31:0] mask,
                            input integer tries, output bit ok);
        reg [31:0] data;
        integer k;
        ok = 1'b0;
        for (k = 0; k < tries && !ok; k = k + 1) begin
            reg_read(address, data);
            ok = (data & mask) == (expected & mask);
        end
        if (!ok)
            fail($sformatf("register %04h did not reach %08h (mask %08h) in %0d reads, last %08h",
                           address, expected, mask, tries, data));
    endtask

    // codebook as written by this bench
    reg [31:0] codebook_written [0:255];
    reg [31:0] staging [0:7];

    task automatic codebook_write(input integer address, input [31:0] word);
        integer antenna;
        reg_write(CODEBOOK + address[7:0], word);
        staging[address % 8] = word;
        if (address % 8 == 7)
            for (antenna = 0; antenna < 8; antenna = antenna + 1)
                codebook_written[(address & 8'hF8) + antenna] = staging[antenna];
    endtask

    // control thread
    // Ring work of the plan runs here in order, beside the sample driver.
    // Work queued at a strobe must be finished by the next strobe, because
    // the driver then decides whether new weights are swapped in.
    reg [159:0] job [0:255];
    integer     job_head;
    integer     job_tail;
    integer     deadline_tail;
    reg         control_busy;
    integer     side_threads;

    task automatic push_job(input [159:0] entry);
        while (job_tail - job_head >= 256)
            drive_idle;
        job[job_tail % 256] = entry;
        job_tail = job_tail + 1;
    endtask

    function automatic bit control_idle;
        return job_head == job_tail && !control_busy;
    endfunction

    initial begin
        job_head = 0;
        job_tail = 0;
        deadline_tail = 0;
        control_busy = 1'b0;
        side_threads = 0;
        forever begin
            wait (job_head != job_tail);
            control_busy = 1'b1;
            if (trace)
                $display("trace: cycle %0d: job %h", cycle, job[job_head % 256]);
            run_job(job[job_head % 256]);
            if (trace)
                $display("trace: cycle %0d: job done", cycle);
            job_head = job_head + 1;
            control_busy = 1'b0;
        end
    end

    integer solves_requested;
    integer solves_tracked;
    integer solve_row [0:1023];
    integer last_row;
    integer last_m;
    integer solve_cycles_max;

    task automatic run_job(input [159:0] entry);
        bit ok;
        case (entry[159:152])
            OP_WRITE: begin
                if (entry[127:112] >= CODEBOOK && entry[127:112] < CODEBOOK + 256)
                    codebook_write(entry[119:112], entry[63:32]);
                else
                    reg_write(entry[127:112], entry[63:32]);
            end
            OP_EXPECT:
                reg_expect(entry[127:112], entry[63:32], entry[31:0]);
            OP_POLL:
                reg_poll(entry[127:112], entry[63:32], entry[31:0], entry[95:64], ok);
            OP_TRACK:
                track_solve(entry[31:0], entry[127:112], entry[63:32], entry[95:64]);
            OP_CUSTOM:
                custom_job(entry[95:64], entry[63:32], entry[31:0]);
            default:
                fail($sformatf("unknown job %h", entry));
        endcase
    endtask

    // Finds the expected result of a solve from its label and SOLVE_SEQ,
    // reading the weights back where the label has several results for that m.
    task automatic track_solve(input [31:0] label, input integer readback, input integer count,
                               input integer strobe_cycle);
        reg [31:0] data;
        reg [31:0] shifts;
        bit        ok;
        integer    m;
        integer    row;
        integer    found [0:15];
        integer    found_count;
        integer    k;
        integer    b;
        integer    antenna;
        integer    index;
        integer    chosen;
        reg [31:0] words [0:31];
        reg [31:0] read_mask;

        reg_poll(SOLVE_COUNT, count, 32'hFFFF_FFFF, 400, ok);
        if (!ok)
            return;
        if (cycle - strobe_cycle > solve_cycles_max)
            solve_cycles_max = cycle - strobe_cycle;
        reg_read(SOLVE_SEQ, data);
        m = data[15:0];
        if (trace) begin
            reg_read(BEAM_SHIFT, shifts);
            $display("trace: solve %0d m %0d BEAM_SHIFT %08h", count, m, shifts);
            for (k = 0; k < 32; k = k + 1) begin
                reg_read(WEIGHTS + ((count - 1) % 8) * 32 + k, words[k]);
                $display("trace: solve %0d WEIGHTS %0d %08h", count, k, words[k]);
            end
        end
        found_count = 0;
        for (row = 0; row < ROW_SIZE && rows[row][1215:1184] != 32'hFFFF_FFFF; row = row + 1)
            if (rows[row][1215:1184] == label && rows[row][1183:1168] == m[15:0] && found_count < 16) begin
                found[found_count] = row;
                found_count = found_count + 1;
            end
        if (found_count == 0) begin
            fail($sformatf("solve %0d (label %0d) reports m = %0d, for which the model has no result",
                           count, label, m));
            return;
        end
        last_m = m;
        index = (count - 1) % 8;
        reg_read(BEAM_SHIFT, shifts);
        chosen = found[0];
        if (found_count > 1) begin
            // read back the words in which the candidates differ
            for (k = 0; k < 32; k = k + 1) begin
                read_mask[k] = 1'b0;
                for (b = 1; b < found_count; b = b + 1)
                    if (row_word(found[b], k / 8, k % 8) != row_word(found[0], k / 8, k % 8))
                        read_mask[k] = 1'b1;
                if (read_mask[k])
                    reg_read(WEIGHTS + index * 32 + k, words[k]);
            end
            chosen = -1;
            for (k = 0; k < found_count; k = k + 1)
                if (chosen < 0 && row_matches(found[k], words, read_mask, shifts))
                    chosen = found[k];
            if (chosen < 0) begin
                fail($sformatf("solve %0d (label %0d, m = %0d): weights read back match none of the %0d expected results",
                               count, label, m, found_count));
                return;
            end
            $display("note: cycle %0d: solve %0d (label %0d, m = %0d) matches expected result %0d, one of %0d", cycle, count, label,
                     m, chosen, found_count);
        end else begin
            for (b = 0; b < 4; b = b + 1)
                check_equal($sformatf("BEAM_SHIFT beam %0d of solve %0d", b, count), shifts >> (8 * b),
                            row_shift(chosen, b), 32'h1F);
            for (k = 0; k < readback; k = k + 1) begin
                b = k % 4;
                antenna = (k / 4 + k) % 8;
                reg_read(WEIGHTS + index * 32 + b * 8 + antenna, data);
                check_equal($sformatf("WEIGHTS solve %0d beam %0d antenna %0d", count, b, antenna), data,
                            row_word(chosen, b, antenna), 32'hFFFF_FFFF);
            end
        end
        last_row = chosen;
        if (count < 1024)
            solve_row[count] = chosen;
        last_tracked_count = count;
        pending_bank = bank_from_row(chosen);
        solves_tracked = solves_tracked + 1;
    endtask

    function automatic bit row_matches(input integer row, input reg [31:0] words [0:31], input [31:0] read_mask,
                                       input [31:0] shifts);
        integer b;
        integer antenna;
        for (b = 0; b < 4; b = b + 1) begin
            if (shifts[8 * b +: 5] != row_shift(row, b))
                return 1'b0;
            for (antenna = 0; antenna < 8; antenna = antenna + 1)
                if (read_mask[b * 8 + antenna] && words[b * 8 + antenna] != row_word(row, b, antenna))
                    return 1'b0;
        end
        return 1'b1;
    endfunction

    // sample driver
    integer strobe_cycle;
    integer next_strobe_cycle;
    integer swaps;

    task automatic drive_idle;
        @(negedge clk);
        sym_strobe = 1'b0;
        samp_valid = 1'b0;
        samp_first = 1'b0;
    endtask

    task automatic drive_vector(input [191:0] vector, input bit expect_beam);
        integer beat;
        for (beat = 0; beat < 4; beat = beat + 1) begin
            @(negedge clk);
            sym_strobe = 1'b0;
            samp_valid = 1'b1;
            samp_first = beat == 0;
            samp_data = vector[48 * beat +: 48];
        end
        if (expect_beam)
            queue_vector_push(vector, cycle);
    endtask

    // Weights in force from this strobe on: the pending result if a solve
    // has finished since the last swap, or a set of candidates where the
    // outcome depends on timing that the bench cannot see.
    integer strobe_choice_count;
    integer strobe_choices [0:3];

    task automatic strobe_swap;
        integer k;
        if (strobe_choice_count > 0) begin
            active_group = group_count % 256;
            group_choice[active_group] = -1;
            group_count = group_count + 1;
            for (k = 0; k < 4; k = k + 1)
                active_choices[k] = k < strobe_choice_count ? strobe_choices[k] : -1;
            strobe_choice_count = 0;
        end else if (pending_bank >= 0) begin
            if (active_group >= 0 && group_choice[active_group] < 0)
                fail("a swap is due while the previous weights are still unresolved");
            if (active_group < 0 && beams_changed(active_bank, pending_bank) == 4)
                swaps_all_beams = swaps_all_beams + 1;
            active_bank = pending_bank;
            active_group = -1;
            pending_bank = -1;
            swaps = swaps + 1;
        end else if (active_group >= 0 && group_choice[active_group] >= 0) begin
            active_bank = group_choice[active_group];
            active_group = -1;
        end
        symbol_index = symbol_index + 1;
        if (symbol_index < 1024) begin
            symbol_beams[symbol_index] = 0;
            symbol_vectors[symbol_index] = 0;
        end
    endtask

    task automatic play_symbol(input [159:0] entry);
        reg [1:0]  slot;
        integer    scene;
        reg [7:0]  flags;
        integer    vectors;
        integer    idle_after;
        integer    spacing;
        integer    readback;
        reg [31:0] seed;
        reg [31:0] label;
        integer    j;
        integer    k;
        reg [191:0] vector;
        reg [159:0] track;

        slot = entry[145:144];
        scene = entry[143:136];
        flags = entry[135:128];
        vectors = entry[127:112];
        idle_after = entry[111:96];
        spacing = entry[95:88];
        readback = entry[87:80];
        seed = entry[63:32];
        label = entry[31:0];

        @(negedge clk);
        if (job_head < deadline_tail)
            fail($sformatf("ring work queued during symbol %0d still running at the strobe of symbol %0d",
                           symbol_index, symbol_index + 1));
        sym_strobe = 1'b1;
        slot_type = slot;
        samp_valid = 1'b0;
        samp_first = 1'b0;
        strobe_cycle = cycle;
        strobe_swap;
        next_strobe_cycle = strobe_cycle + (vectors > 0 ? spacing * (vectors - 1) + 5 + idle_after : 1 + idle_after);
        if (symbol_index < 1024)
            symbol_slot[symbol_index] = slot;

        // A full-load uplink symbol and a downlink symbol mark the windows
        // in which power is compared.
        if ((flags & MARK_UPLINK) && uplink_window_ns < 0) begin
            uplink_window_ns = $time;
            uplink_window_cycles = next_strobe_cycle - strobe_cycle;
        end
        if ((flags & MARK_DOWNLINK) && downlink_window_ns < 0) begin
            downlink_window_ns = $time;
            downlink_window_cycles = next_strobe_cycle - strobe_cycle;
        end

        if ((flags & SOLVE) && !(flags & NO_TRACK)) begin
            solves_requested = solves_requested + 1;
            begin
                track = 160'd0;
                track[159:152] = OP_TRACK;
                track[127:112] = readback;
                track[95:64] = strobe_cycle;
                track[63:32] = solves_requested;
                track[31:0] = label;
                push_job(track);
            end
        end

        deadline_tail = job_tail;
        prng = seed;
        for (j = 0; j < vectors; j = j + 1) begin
            vector = make_vector(scene);
            drive_vector(vector, 1'b1);
            for (k = 0; k < (j == vectors - 1 ? idle_after : spacing - 4); k = k + 1)
                drive_idle;
        end
        if (vectors == 0)
            for (k = 0; k < idle_after; k = k + 1)
                drive_idle;
    endtask

    task automatic wait_control;
        while (!control_idle())
            drive_idle;
    endtask

    // plan interpreter
    bit     trace;
    bit     plan_stop;

    task automatic run_plan;
        integer    pc;
        reg [159:0] entry;
        integer    k;
        pc = 0;
        plan_stop = 1'b0;
        while (!plan_stop) begin
            if (pc >= PLAN_SIZE) begin
                fail("plan runs past its end");
                return;
            end
            entry = plan[pc];
            pc = pc + 1;
            if (trace)
                $display("trace: cycle %0d: plan entry %0d: %h", cycle, pc - 1, entry);
            case (entry[159:152])
                OP_HEADER:
                    ;
                OP_SYMBOL:
                    play_symbol(entry);
                OP_WRITE, OP_EXPECT, OP_POLL:
                    push_job(entry);
                OP_SYNC: begin
                    wait_control;
                    while (side_threads > 0)
                        drive_idle;
                    for (k = 0; k < entry[95:64]; k = k + 1)
                        drive_idle;
                end
                OP_CUSTOM:
                    custom_driver(entry);
                OP_END:
                    plan_stop = 1'b1;
                default: begin
                    fail($sformatf("plan entry %0d has unknown operation %h", pc - 1, entry[159:152]));
                    plan_stop = 1'b1;
                end
            endcase
        end
    endtask

    // self-checks of the bench's own arithmetic against the model
    task automatic self_check;
        integer     k;
        integer     b;
        reg [519:0] point;
        reg [1055:0] vector_point;
        reg [831:0] saved;
        for (k = 0; k < 64 && beam_points[k][519:488] == 32'd0; k = k + 1) begin
            point = beam_points[k];
            for (b = 0; b < 8; b = b + 1)
                bank_words[(BANKS - 1) * 32 + b] = point[479 - 32 * b -: 32];
            bank_shift[(BANKS - 1) * 4] = point[484:480];
            check_equal($sformatf("beam arithmetic point %0d", k), beam_value(point[191:0], BANKS - 1, 0),
                        point[223:192], 32'hFFFF_FFFF);
        end
        if (k == 0)
            fail("no beam arithmetic points read");
        saved = scenes[15];
        for (k = 0; k < 16 && vector_points[k][1055:224] != 832'd0; k = k + 1) begin
            vector_point = vector_points[k];
            scenes[15] = vector_point[1055:224];
            prng = vector_point[223:192];
            checks = checks + 1;
            if (make_vector(15) !== vector_point[191:0])
                fail($sformatf("scene vector point %0d differs from the model", k));
        end
        if (k == 0)
            fail("no scene vector points read");
        scenes[15] = saved;
        clear_banks;
    endtask

    // custom steps
    task automatic custom_job(input integer number, input [31:0] q, input [31:0] r);
        case (number)
            CUSTOM_OFFERED: check_offered(q);
            CUSTOM_WRITTEN_IS_SEQ: check_written_is_seq;
            CUSTOM_BIST_RUN: bist_run;
            CUSTOM_REGISTERS: register_checks(q);
            CUSTOM_SPIKE_CLAMP: clamp_checks;
            default: fail($sformatf("custom job %0d is not known", number));
        endcase
    endtask

    task automatic custom_driver(input [159:0] entry);
        integer number;
        reg [31:0] q;
        reg [31:0] r;
        number = entry[95:64];
        q = entry[63:32];
        r = entry[31:0];
        case (number)
            CUSTOM_OFFERED, CUSTOM_WRITTEN_IS_SEQ, CUSTOM_BIST_RUN, CUSTOM_REGISTERS, CUSTOM_SPIKE_CLAMP:
                push_job(entry);
            CUSTOM_INTERVAL: begin
                side_threads = side_threads + 1;
                fork
                    measure_interval(q);
                join_none
            end
            CUSTOM_CLEAR_IN_SYMBOL: begin
                side_threads = side_threads + 1;
                fork
                    clear_in_symbol(symbol_index + 1, q, r[0]);
                join_none
            end
            CUSTOM_BIST_IN_SOLVE: begin
                side_threads = side_threads + 1;
                fork
                    bist_in_solve(symbol_index + 1, q);
                join_none
            end
            CUSTOM_BIST_AFTER_SOLVE: begin
                side_threads = side_threads + 1;
                fork
                    bist_after_solve(q);
                join_none
            end
            CUSTOM_COMMIT_SWEEP: begin
                side_threads = side_threads + 1;
                sweep_symbol[sweep_tail % 16] = symbol_index + 1;
                sweep_variant[sweep_tail % 16] = q[15:8];
                sweep_direction[sweep_tail % 16] = q[7:0];
                sweep_offset[sweep_tail % 16] = r;
                sweep_tail = sweep_tail + 1;
            end
            CUSTOM_RING_RESET: begin
                side_threads = side_threads + 1;
                fork
                    ring_reset_test;
                join_none
            end
            CUSTOM_HELD_SOLVE: begin
                drive_idle;
                held_solve(q[23:0], r[31:8], r[7:0], q[31:24]);
                drive_idle;
            end
            CUSTOM_CORE_RESET: begin
                drive_idle;
                core_reset_test(q);
                drive_idle;
            end
            CUSTOM_STOP_IF_FAULT:
                if (fault_name != "") begin
                    $display("note: fault run ends after the BIST checks");
                    plan_stop = 1'b1;
                end
            default: fail($sformatf("custom step %0d is not known", number));
        endcase
    endtask

    // ACCEPT_COUNT plus DROP_COUNT equals the vectors offered so far
    task automatic check_offered(input [31:0] offered);
        reg [31:0] accepted;
        reg [31:0] dropped;
        reg_read(ACCEPT_COUNT, accepted);
        reg_read(DROP_COUNT, dropped);
        check_equal("ACCEPT_COUNT + DROP_COUNT", accepted + dropped, offered, 32'hFFFF_FFFF);
        $display("note: cycle %0d: %0d snapshots accepted, %0d dropped", cycle, accepted, dropped);
    endtask

    task automatic check_written_is_seq;
        reg [31:0] window;
        reg_read(WINDOW, window);
        check_equal("WINDOW.WRITTEN against SOLVE_SEQ of the last solve", window & 32'h1FF, last_m, 32'h1FF);
    endtask

    // QR interval: once the window is full, snapshots accepted over a
    // stretch of pilot vectors offered at every vector
    integer qr_interval;

    task automatic measure_interval(input integer stretch);
        bit        ok;
        reg [31:0] first_count;
        reg [31:0] last_count;
        integer    first_cycle;
        integer    last_cycle;
        reg_poll(WINDOW, 32'd256, 32'h1FF, 1000, ok);
        if (ok) begin
            first_cycle = cycle;
            reg_read(ACCEPT_COUNT, first_count);
            while (cycle < first_cycle + stretch)
                @(negedge clk);
            last_cycle = cycle;
            reg_read(ACCEPT_COUNT, last_count);
            if (last_count <= first_count)
                fail("ACCEPT_COUNT did not advance in the interval stretch");
            else begin
                qr_interval = ((last_cycle - first_cycle) + (last_count - first_count) - 1) / (last_count - first_count);
                $display("note: %0d snapshots accepted in %0d cycles with the window full", last_count - first_count,
                         last_cycle - first_cycle);
            end
        end
        side_threads = side_threads - 1;
    endtask

    // window clear part way through the next symbol, and a REBUILD that
    // lands while the clear drains the array
    task automatic clear_in_symbol(input integer symbol, input integer offset, input bit rebuild);
        reg [31:0] status;
        wait (symbol_index >= symbol);
        while (cycle < strobe_cycle + offset)
            @(negedge clk);
        reg_write(COMMAND, WINDOW_CLEAR);
        if (rebuild) begin
            reg_write(COMMAND, REBUILD);
            reg_read(STATUS, status);
            if (!status[8])
                fail("the clear had ended before the REBUILD written after it was known to land, so REBUILD during a clear was not exercised");
        end
        if (symbol_index != symbol)
            fail("the window clear did not land in its symbol");
        side_threads = side_threads - 1;
    endtask

    // memory BIST
    function automatic [31:0] expected_bist_result;
        integer     index;
        reg [31:0]  result;
        index = -1;
        if (fault_name.len() >= 9 && fault_name.substr(0, 8) == "u_window0")
            index = 0;
        if (fault_name.len() >= 9 && fault_name.substr(0, 8) == "u_window1")
            index = 1;
        if (fault_name.len() >= 9 && fault_name.substr(0, 8) == "u_window2")
            index = 2;
        if (fault_name.len() >= 10 && fault_name.substr(0, 9) == "u_codebook")
            index = 3;
        if (fault_name.len() >= 9 && fault_name.substr(0, 8) == "u_weights")
            index = 4;
        result = 32'h0001_0000;
        if (index >= 0) begin
            if (fault_port != 1)
                result[index] = 1'b1;
            if (fault_port != 0)
                result[8 + index] = 1'b1;
        end
        return result;
    endfunction

    task automatic report_bist(input [31:0] result);
        integer k;
        string  names [0:4];
        names[0] = "u_window0";
        names[1] = "u_window1";
        names[2] = "u_window2";
        names[3] = "u_codebook";
        names[4] = "u_weights";
        for (k = 0; k < 5; k = k + 1)
            $display("note: BIST %-10s port 0 %s, port 1 %s", names[k], result[k] ? "fail" : "pass",
                     result[8 + k] ? "fail" : "pass");
    endtask

    task automatic bist_wait_and_check(input integer start);
        bit        ok;
        reg [31:0] result;
        reg [31:0] cycles;
        integer    measured;
        reg_poll(STATUS, 32'h10, 32'h18, 1000, ok);
        measured = cycle - start;
        reg_read(BIST_RESULT, result);
        report_bist(result);
        check_equal("BIST_RESULT", result, expected_bist_result(), 32'h0001_1F1F);
        reg_read(BIST_CYCLES, cycles);
        bist_cycles = cycles;
        $display("note: BIST_CYCLES %0d, done seen over the ring %0d cycles after the start", cycles, measured);
        check_equal("BIST_CYCLES", cycles, 32'd8195, 32'hFFFF_FFFF);
        if (cycles > measured)
            fail($sformatf("BIST_CYCLES %0d does not fit the %0d cycles seen from the ring", cycles, measured));
        if (measured > cycles + 400)
            fail($sformatf("BIST ended %0d cycles after its start, %0d more than BIST_CYCLES", measured,
                           measured - cycles));
        if (cycles >= 30000)
            fail($sformatf("BIST took %0d cycles", cycles));
        reg_expect(STATUS, 32'h10, 32'h239);
        reg_expect(WINDOW, 32'd0, 32'hFFFF_FFFF);
    endtask

    // BIST from the ring in a quiet stretch, with the accesses and commands
    // that must be refused or ignored while it runs
    task automatic bist_run;
        reg [31:0] data;
        reg [1:0]  status;
        integer    start;
        reg_expect(STATUS, 32'h1, 32'h1);
        reg_write(COMMAND, BIST_START | CODEBOOK_VALID);
        start = cycle;
        reg_expect(STATUS, 32'h8, 32'h9);
        ring_read_status(CODEBOOK + 8'd20 * 8, data, status);
        check_equal("status of a CODEBOOK read during BIST", status, ERROR, 32'h3);
        ring_read_status(WEIGHTS + 16'd5, data, status);
        check_equal("status of a WEIGHTS read during BIST", status, ERROR, 32'h3);
        reg_expect(RING_STATUS, 32'h0, 32'h2);
        reg_write(CODEBOOK + 16'd3, 32'h1234_5678);
        reg_expect(RING_STATUS, 32'h2, 32'h2);
        reg_write(RING_STATUS, 32'h2);
        reg_expect(RING_STATUS, 32'h0, 32'h3);
        reg_write(COMMAND, WINDOW_CLEAR | REBUILD | BIST_START);
        bist_wait_and_check(start);
        reg_read(BIST_RESULT, data);
        check_equal("BIST_RESULT done bit after the run", data, 32'h0001_0000, 32'h0001_0000);
    endtask

    // BIST started shortly after the strobe of the next symbol, while its
    // solve runs: the solve is dropped and no swap follows
    task automatic bist_in_solve(input integer symbol, input integer offset);
        integer start;
        wait (symbol_index >= symbol);
        while (cycle < strobe_cycle + offset)
            @(negedge clk);
        reg_write(COMMAND, BIST_START);
        start = cycle;
        pending_bank = -1;
        $display("note: cycle %0d: BIST started %0d cycles after the strobe of symbol %0d", cycle,
                 cycle - strobe_cycle, symbol);
        bist_wait_and_check(start);
        side_threads = side_threads - 1;
    endtask

    // BIST started once solve number `count` has been read back, before the
    // strobe that would swap its weights in
    integer last_tracked_count;

    task automatic bist_after_solve(input integer count);
        integer start;
        integer symbol;
        wait (last_tracked_count >= count);
        symbol = symbol_index;
        reg_write(COMMAND, BIST_START);
        start = cycle;
        pending_bank = -1;
        if (symbol_index != symbol)
            fail("BIST started after a strobe instead of before it");
        $display("note: cycle %0d: BIST started %0d cycles before the next strobe", cycle, next_strobe_cycle - cycle);
        bist_wait_and_check(start);
        side_threads = side_threads - 1;
    endtask

    // Commits are queued and run one after the other by one thread, because
    // the simulator does not keep the frames of two forked calls of one task
    // apart.
    integer sweep_symbol [0:15];
    integer sweep_variant [0:15];
    integer sweep_direction [0:15];
    integer sweep_offset [0:15];
    integer sweep_head;
    integer sweep_tail;

    initial begin
        sweep_head = 0;
        sweep_tail = 0;
        forever begin
            wait (sweep_head != sweep_tail);
            commit_sweep(sweep_symbol[sweep_head % 16], sweep_variant[sweep_head % 16],
                         sweep_direction[sweep_head % 16], sweep_offset[sweep_head % 16]);
            sweep_head = sweep_head + 1;
        end
    end

    // Commit of a codebook direction timed against the strobe after next:
    // antennas 0 to 6 are staged at once, antenna 7 is written so that it
    // reaches the core `offset` cycles from that strobe. Weights of the
    // finished solve and another codebook direction are read back at once.
    task automatic commit_sweep(input integer symbol, input integer variant, input integer direction,
                                input integer offset);
        integer    antenna;
        integer    target;
        integer    row;
        integer    count;
        integer    b;
        integer    sent;
        reg [1:0]  status;
        reg [31:0] data;
        for (antenna = 0; antenna < 7; antenna = antenna + 1)
            codebook_write(direction * 8 + antenna, codebook_file[variant * 256 + direction * 8 + antenna]);
        wait (symbol_index >= symbol);
        if (symbol_index != symbol)
            fail("a codebook commit of the sweep started a symbol late");
        target = next_strobe_cycle + offset;
        while (cycle < target - 80)
            @(negedge clk);
        ring_acquire;
        // a write reaches the core about six ring cycles after its frame starts
        while (cycle < target - 23)
            @(negedge clk);
        status = BUSY;
        while (status == BUSY) begin
            sent = cycle;
            ring_access(RING_WRITE, CODEBOOK + direction * 8 + 7, codebook_file[variant * 256 + direction * 8 + 7],
                        status, data);
        end
        row = last_row;
        count = last_tracked_count;
        ring_release;
        staging[7] = codebook_file[variant * 256 + direction * 8 + 7];
        for (antenna = 0; antenna < 8; antenna = antenna + 1)
            codebook_written[direction * 8 + antenna] = staging[antenna];
        $display("note: cycle %0d: commit of direction %0d (variant %0d) sent %0d cycles from the strobe", cycle,
                 direction, variant, sent + 23 - (target - offset));
        for (b = 0; b < 4; b = b + 1) begin
            reg_read(WEIGHTS + ((count - 1) % 8) * 32 + b * 8 + (offset & 7), data);
            check_equal($sformatf("WEIGHTS of solve %0d beam %0d read during the next solve", count, b), data,
                        row_word(row, b, offset & 7), 32'hFFFF_FFFF);
        end
        reg_read(CODEBOOK + 15 * 8 + (offset & 7), data);
        check_equal("CODEBOOK word read during a solve", data, codebook_written[15 * 8 + (offset & 7)], 32'hFFFF_FFFF);

        // a word that the running solve writes reads old or new
        if (count >= 8) begin
            reg_read(WEIGHTS + (count % 8) * 32 + (offset & 7), data);
            wait (last_tracked_count >= count + 1);
            if (data != row_word(solve_row[count - 7], 0, offset & 7) && data != row_word(solve_row[count + 1], 0, offset & 7))
                fail($sformatf("WEIGHTS word read while solve %0d wrote it is %08h, neither the old %08h nor the new %08h",
                               count + 1, data, row_word(solve_row[count - 7], 0, offset & 7),
                               row_word(solve_row[count + 1], 0, offset & 7)));
            checks = checks + 1;
        end
        side_threads = side_threads - 1;
    endtask

    // checks of the register map
    task automatic register_checks(input integer defaults);
        reg [31:0] saved;
        reg [31:0] saved_period;
        reg [31:0] data;
        reg [1:0]  status;
        reg [15:0] o0;
        reg [15:0] o1;
        reg [15:0] o2;
        reg [15:0] o3;
        integer    k;
        if (defaults) begin
            reg_expect(CONTROL, 0, 32'hFFFF_FFFF);
            reg_expect(SNAP_DECIM, 0, 32'hFFFF_FFFF);
            reg_expect(DIAG_LOAD, 256, 32'hFFFF_FFFF);
            reg_expect(REBUILD_PERIOD, 4096, 32'hFFFF_FFFF);
            reg_expect(OUT_SHIFT, 15, 32'hFFFF_FFFF);
            for (k = 0; k < 4; k = k + 1)
                reg_expect(BEAM_DIR0 + k, 0, 32'hFFFF_FFFF);
            reg_expect(STATUS, 0, 32'hFFFF_FFFF);
            for (k = BIST_RESULT; k <= BIST_CYCLES; k = k + 1)
                reg_expect(k, 0, 32'hFFFF_FFFF);
        end

        reg_expect(COMMAND, 32'h0, 32'hFFFF_FFFF);

        // read-write fields keep their own bits only
        reg_read(DIAG_LOAD, saved);
        reg_write(DIAG_LOAD, 32'hFFFF_FFFF);
        reg_expect(DIAG_LOAD, 32'h0001_FFFF, 32'hFFFF_FFFF);
        reg_write(DIAG_LOAD, 32'h0001_5A5A);
        reg_expect(DIAG_LOAD, 32'h0001_5A5A, 32'hFFFF_FFFF);
        reg_write(DIAG_LOAD, saved);
        reg_read(REBUILD_PERIOD, saved_period);
        reg_write(REBUILD_PERIOD, 32'hFFFF_A5C3);
        reg_expect(REBUILD_PERIOD, 32'h0000_A5C3, 32'hFFFF_FFFF);
        reg_write(REBUILD_PERIOD, 32'h0000_5A3C);
        reg_expect(REBUILD_PERIOD, 32'h0000_5A3C, 32'hFFFF_FFFF);
        reg_read(OUT_SHIFT, saved);
        reg_write(OUT_SHIFT, 32'hFFFF_FFEA);
        reg_expect(OUT_SHIFT, 32'h0000_000A, 32'hFFFF_FFFF);
        reg_write(OUT_SHIFT, saved);
        reg_read(SNAP_DECIM, saved);
        reg_write(SNAP_DECIM, 32'hFFFF_FF96);
        reg_expect(SNAP_DECIM, 32'h0000_0096, 32'hFFFF_FFFF);
        reg_write(SNAP_DECIM, saved);
        for (k = 0; k < 4; k = k + 1) begin
            reg_read(BEAM_DIR0 + k, saved);
            reg_write(BEAM_DIR0 + k, 32'hFFFF_FFE0 | (5'd7 + k * 5));
            reg_expect(BEAM_DIR0 + k, 5'd7 + k * 5, 32'hFFFF_FFFF);
            reg_write(BEAM_DIR0 + k, saved);
        end
        reg_read(CONTROL, saved);
        reg_write(CONTROL, 32'hFFFF_FFFE);
        reg_expect(CONTROL, 32'h2, 32'hFFFF_FFFF);
        reg_write(CONTROL, saved);
        reg_expect(CONTROL, saved, 32'hFFFF_FFFF);

        // the writes since leave REBUILD_PERIOD as it was
        reg_expect(REBUILD_PERIOD, 32'h0000_5A3C, 32'hFFFF_FFFF);
        reg_write(REBUILD_PERIOD, saved_period);
        reg_expect(REBUILD_PERIOD, saved_period, 32'hFFFF_FFFF);

        // writes that must not land set WRITE_ERROR
        reg_write(RING_STATUS, 32'h3);
        reg_expect(RING_STATUS, 32'h0, 32'h3);
        reg_write(CAPABILITY, 32'h0);
        reg_expect(RING_STATUS, 32'h2, 32'h3);
        reg_expect(CAPABILITY, 32'h0001_0840, 32'hFFFF_FFF0);
        reg_write(RING_STATUS, 32'h2);
        reg_expect(RING_STATUS, 32'h0, 32'h3);
        reg_write(16'h0007, 32'h5);
        reg_expect(RING_STATUS, 32'h2, 32'h3);
        reg_write(RING_STATUS, 32'h2);
        reg_write(STATUS, 32'hFFFF_FFFF);
        reg_expect(RING_STATUS, 32'h2, 32'h3);
        reg_write(RING_STATUS, 32'h2);

        // reads of unmapped addresses end in error
        ring_read_status(16'h0007, data, status);
        check_equal("status of a read of 0x0007", status, ERROR, 32'h3);
        ring_read_status(16'h0300, data, status);
        check_equal("status of a read of 0x0300", status, ERROR, 32'h3);
        ring_read_status(16'hFF01, data, status);
        check_equal("status of a read of 0xFF01", status, ERROR, 32'h3);

        // a fetch returns the last accepted read only
        reg_expect(CAPABILITY, 32'h0001_0840, 32'hFFFF_FFF0);
        ring_acquire;
        ring_access(RING_FETCH, 16'h0000, 32'd0, status, data);
        ring_release;
        check_equal("status of a second fetch", status, DONE, 32'h3);
        check_equal("data of a second fetch", data, 32'h0001_0840, 32'hFFFF_FFF0);

        // a frame for another node passes unchanged
        ring_acquire;
        ring_frame({4'd2, RING_READ, 2'b00, 8'h5C}, 16'h0011, 16'hA55A, 16'h0FF0, o0, o1, o2, o3);
        ring_release;
        if ({o0, o1, o2, o3} !== {4'd2, RING_READ, 2'b00, 8'h5C, 16'h0011, 16'hA55A, 16'h0FF0})
            fail($sformatf("a frame for node 2 came back as %04h %04h %04h %04h", o0, o1, o2, o3));
        checks = checks + 1;
    endtask

    task automatic clamp_checks;
        reg [31:0] data;
        reg_read(CLAMP_COUNT, data);
        $display("note: cycle %0d: CLAMP_COUNT %0d after the spike left the window", cycle, data);
        if (data == 0)
            fail("CLAMP_COUNT is zero although STATUS.CLAMP is set");
    endtask

    // A strobe while a solve runs holds the next request. The held solve
    // takes BEAM_DIR0 as changed during the first one. The first attempt
    // leaves both solves time to finish, so the held one's weights must be
    // swapped in at the next strobe. The later attempts place that strobe
    // around the end of the held solve, where the swap must install one
    // whole result: the old weights, the first solve's or the held one's.
    task automatic held_solve(input integer first_label, input integer second_label, input integer attempts,
                              input integer dir_second);
        reg [31:0] data;
        reg [31:0] dir_first;
        reg [31:0] misses;
        integer    attempt;
        integer    m;
        integer    count;
        integer    row_a;
        integer    row_b;
        integer    bank_a;
        integer    bank_b;
        integer    s1;
        integer    done_a;
        integer    done_b;
        integer    gap;
        integer    k;
        integer    label_a;
        integer    label_b;
        integer    dir_a;
        integer    dir_b;
        reg [159:0] entry;

        reg_read(BEAM_DIR0, dir_first);
        reg_read(SOLVE_SEQ, data);
        m = data[15:0];
        reg_read(SOLVE_COUNT, data);
        count = data;
        done_a = 0;
        done_b = 0;
        for (attempt = 0; attempt < attempts; attempt = attempt + 1) begin
            label_a = attempt % 2 == 0 ? first_label : second_label;
            label_b = attempt % 2 == 0 ? second_label : first_label;
            dir_a = attempt % 2 == 0 ? dir_first : dir_second;
            dir_b = attempt % 2 == 0 ? dir_second : dir_first;
            row_a = find_row(label_a, m);
            row_b = find_row(label_b, m);
            if (row_a < 0 || row_b < 0) begin
                fail("no expected result for the held-solve test");
                return;
            end
            bank_a = bank_from_row(row_a);
            bank_b = bank_from_row(row_b);
            reg_read(SWAP_MISS_COUNT, misses);

            // S1 starts solve A, BEAM_DIR0 changes while it runs, and S2
            // arrives 50 cycles later with the next request
            side_threads = side_threads + 1;
            fork
                begin
                    reg_write(BEAM_DIR0, dir_b);
                    side_threads = side_threads - 1;
                end
            join_none
            entry = symbol_entry(2'd2, 10, 0);
            play_symbol(entry);
            s1 = strobe_cycle;
            if (attempt == 0) begin
                entry = symbol_entry(2'd2, 1000, 0);
                fork
                    play_symbol(entry);
                    begin
                        // time both solves from outside
                        data = count;
                        while (data < count + 2 && cycle < s1 + 4800) begin
                            reg_read(SOLVE_COUNT, data);
                            if (data >= count + 1 && done_a == 0)
                                done_a = cycle - s1;
                            if (data >= count + 2 && done_b == 0)
                                done_b = cycle - s1;
                        end
                    end
                join
                $display("note: held-solve test: first solve seen done %0d cycles after its strobe, held one after %0d",
                         done_a, done_b);
                if (done_b == 0)
                    fail("the held solve did not finish");
                pending_bank = bank_b;
            end else begin
                gap = done_b - 50 - 160 + 60 * attempt;
                if (gap < 5)
                    gap = 5;
                entry = symbol_entry(2'd2, gap / 5, 0);
                play_symbol(entry);
                strobe_choice_count = 3;
                strobe_choices[0] = active_group >= 0 ? group_choice[active_group] : active_bank;
                strobe_choices[1] = bank_a;
                strobe_choices[2] = bank_b;
            end
            entry = symbol_entry(2'd1, 300, 0);
            play_symbol(entry);
            pending_bank = bank_b;
            entry = symbol_entry(2'd1, 300, 0);
            play_symbol(entry);
            for (k = 0; k < 30 || !control_idle(); k = k + 1)
                drive_idle;

            count = count + 2;
            reg_expect(SOLVE_COUNT, count, 32'hFFFF_FFFF);
            reg_expect(SOLVE_SEQ, m, 32'hFFFF);
            for (k = 0; k < 8; k = k + 1) begin
                reg_read(WEIGHTS + ((count - 2) % 8) * 32 + k, data);
                check_equal($sformatf("WEIGHTS beam 0 antenna %0d of the first solve", k), data, row_word(row_a, 0, k),
                            32'hFFFF_FFFF);
                reg_read(WEIGHTS + ((count - 1) % 8) * 32 + k, data);
                check_equal($sformatf("WEIGHTS beam 0 antenna %0d of the held solve", k), data, row_word(row_b, 0, k),
                            32'hFFFF_FFFF);
            end
            if (attempt == 0)
                reg_expect(SWAP_MISS_COUNT, misses + 1, 32'hFFFF_FFFF);
            else
                $display("note: held-solve attempt %0d: strobe %0d cycles after the first; weights in force after it: %0s",
                         attempt, 50 + gap, held_outcome(bank_a, bank_b));
            last_row = row_b;
            last_tracked_count = count;
        end
        solves_requested = solves_requested + 2 * attempts;
    endtask

    function automatic string held_outcome(input integer bank_a, input integer bank_b);
        integer chosen;
        chosen = group_choice[(group_count - 1) % 256];
        if (chosen == bank_b)
            return "the held solve's";
        if (chosen == bank_a)
            return "the first solve's";
        if (chosen < 0)
            return "not decided";
        return "the previous ones";
    endfunction

    function automatic integer find_row(input integer label, input integer m);
        integer row;
        for (row = 0; row < ROW_SIZE && rows[row][1215:1184] != 32'hFFFF_FFFF; row = row + 1)
            if (rows[row][1215:1184] == label && rows[row][1183:1168] == m[15:0])
                return row;
        return -1;
    endfunction

    function automatic [159:0] symbol_entry(input [1:0] slot, input integer vectors, input integer idle_after);
        reg [159:0] entry;
        entry = 160'd0;
        entry[159:152] = OP_SYMBOL;
        entry[145:144] = slot;
        entry[127:112] = vectors;
        entry[111:96] = idle_after;
        entry[95:88] = 8'd5;
        prng = xorshift(prng ^ 32'h9E37_79B9);
        entry[63:32] = prng;
        return entry;
    endfunction

    // core reset: in mid-traffic, with ring accesses while it is held, a
    // read and a posted write cut by it, and a pulse shorter than a cycle
    task automatic assert_core_reset;
        rst_n = 1'b0;
        queue_flush;
        active_bank = 0;
        active_group = -1;
        pending_bank = -1;
        solves_requested = 0;
        last_tracked_count = 0;
    endtask

    task automatic core_reset_test(input integer scene);
        reg [31:0]  data;
        reg [1:0]   status;
        reg [191:0] vector;
        reg [15:0]  o0;
        reg [15:0]  o1;
        reg [15:0]  o2;
        reg [15:0]  o3;
        bit         ring_done;
        integer     k;
        integer     release_cycle;

        // traffic, then the reset between beats 1 and 2 of a vector
        reg_expect(OUT_SHIFT, 32'd15, 32'hFFFF_FFFF);
        drive_strobe_only(2'd2);
        cut_vectors(scene);
        prng = 32'h00C0_FFEE;
        for (k = 0; k < 40; k = k + 1) begin
            vector = make_vector(scene);
            drive_vector(vector, 1'b1);
            drive_idle;
        end
        vector = make_vector(scene);
        @(negedge clk);
        samp_valid = 1'b1;
        samp_first = 1'b1;
        samp_data = vector[47:0];
        @(negedge clk);
        samp_first = 1'b0;
        samp_data = vector[95:48];
        #3;
        assert_core_reset;
        $display("note: cycle %0d: core reset asserted in mid-vector", cycle);
        @(negedge clk);
        checks = checks + 1;
        if (beam_valid !== 1'b0 || beam_data !== 128'd0)
            fail("beam_valid and beam_data are not 0 in a core reset");

        // Ring accesses to the core end in error while the reset is held.
        // A fetch is answered from the ring side with the last accepted
        // read, OUT_SHIFT read just before the reset.
        ring_done = 1'b0;
        fork
            begin
                ring_read_status(CONTROL, data, status);
                check_equal("status of a read request during a core reset", status, ERROR, 32'h3);
                ring_write_status(CONTROL, 32'h3, status);
                check_equal("status of a write during a core reset", status, ERROR, 32'h3);
                ring_acquire;
                ring_access(RING_FETCH, OUT_SHIFT, 32'd0, status, data);
                ring_release;
                check_equal("status of a fetch during a core reset", status, DONE, 32'h3);
                check_equal("data of a fetch during a core reset", data, 32'd15, 32'hFFFF_FFFF);
                reg_expect(RING_STATUS, 32'h5, 32'h7);
                ring_done = 1'b1;
            end
        join_none
        // samples go on and must be ignored
        while (!ring_done || cycle < 40) begin
            vector = make_vector(scene);
            drive_vector(vector, 1'b0);
            drive_idle;
        end
        drive_idle;
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;

        // the first vector after the synchronizer lets go
        drive_idle;
        for (k = 0; k < 12; k = k + 1) begin
            vector = make_vector(scene);
            drive_vector(vector, 1'b1);
            if (k == 0 && queue_cycle[(queue_tail - 1) % QUEUE] != release_cycle + 5)
                fail("first vector after the core reset is not at its first allowed cycle");
            drive_idle;
        end
        reg_write(RING_STATUS, 32'h3);
        reg_expect(RING_STATUS, 32'h0, 32'h7);

        // a read accepted just before the core reset ends in error
        ring_acquire;
        fork
            begin
                repeat (2) @(negedge ring_clk);
                @(posedge ring_clk);
                #1;
                assert_core_reset;
            end
        join_none
        ring_access(RING_READ, CAPABILITY, 32'd0, status, data);
        check_equal("status of a read request just before a core reset", status, DONE, 32'h3);
        repeat (2) drive_idle;
        rst_n = 1'b1;
        repeat (8) @(negedge ring_clk);
        status = BUSY;
        for (k = 0; k < 50 && status == BUSY; k = k + 1)
            ring_access(RING_FETCH, CAPABILITY, 32'd0, status, data);
        ring_release;
        check_equal("fetch of a read cut by a core reset", status, ERROR, 32'h3);

        // a posted write cut by a core reset sets WRITE_ERROR
        reg_write(RING_STATUS, 32'h3);
        ring_acquire;
        fork
            begin
                repeat (4) @(negedge ring_clk);
                @(posedge ring_clk);
                #1;
                assert_core_reset;
            end
        join_none
        ring_access(RING_WRITE, CONTROL, 32'h3, status, data);
        check_equal("status of a write just before a core reset", status, DONE, 32'h3);
        repeat (4) drive_idle;
        rst_n = 1'b1;
        ring_release;
        repeat (8) @(negedge ring_clk);
        reg_expect(RING_STATUS, 32'h3, 32'h7);
        reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF);

        // a reset pulse shorter than one core cycle
        reg_write(CONTROL, 32'h1);
        reg_expect(CONTROL, 32'h1, 32'hFFFF_FFFF);
        reg_write(RING_STATUS, 32'h3);
        reg_expect(RING_STATUS, 32'h0, 32'h7);
        @(negedge clk);
        #2;
        assert_core_reset;
        #5;
        rst_n = 1'b1;
        repeat (8) drive_idle;
        reg_expect(RING_STATUS, 32'h1, 32'h7);
        reg_expect(CONTROL, 32'h0, 32'hFFFF_FFFF);
        reg_write(RING_STATUS, 32'h1);
        reg_expect(RING_STATUS, 32'h0, 32'h7);

        // The reset falls while the partitions hold beats 0 and 1 of a
        // vector, and it is released so that beat 0 of a later vector is
        // ignored and only its beats 1 to 3 get in. That tail is a vector
        // cut short and must give no beam sample.
        for (k = 0; k < 4; k = k + 1) begin
            vector = make_vector(scene);
            drive_vector(vector, 1'b1);
            drive_idle;
        end
        vector = make_vector(scene);
        drive_vector(vector, 1'b0);
        repeat (3) drive_idle;
        assert_core_reset;
        $display("note: cycle %0d: core reset asserted with two beats of a vector in the partitions", cycle);
        for (k = 0; k < 3; k = k + 1) begin
            vector = make_vector(scene);
            drive_vector(vector, 1'b0);
            drive_idle;
        end
        drive_idle;
        rst_n = 1'b1;
        vector = make_vector(scene);
        drive_vector(vector, 1'b0);
        repeat (LATENCY + 12) drive_idle;
        for (k = 0; k < 4; k = k + 1) begin
            vector = make_vector(scene);
            drive_vector(vector, 1'b1);
            drive_idle;
        end
        repeat (LATENCY + 4) drive_idle;
        reg_expect(RING_STATUS, 32'h1, 32'h7);
        reg_write(RING_STATUS, 32'h1);
        reg_expect(RING_STATUS, 32'h0, 32'h7);
    endtask

    // Vectors cut short after 3, 2 and 1 beats give no beam sample. The
    // first is followed by a long gap and the others by the next vector one
    // idle cycle later, which must be summed from its own beat 0.
    task automatic cut_vectors(input integer scene);
        reg [191:0] vector;
        integer     beats;
        integer     k;
        for (beats = 3; beats > 0; beats = beats - 1) begin
            vector = make_vector(scene);
            drive_vector(vector, 1'b1);
            drive_idle;
            vector = make_vector(scene);
            for (k = 0; k < beats; k = k + 1) begin
                @(negedge clk);
                sym_strobe = 1'b0;
                samp_valid = 1'b1;
                samp_first = k == 0;
                samp_data = vector[48 * k +: 48];
            end
            drive_idle;
            if (beats == 3)
                repeat (LATENCY + 12) drive_idle;
            vector = make_vector(scene);
            drive_vector(vector, 1'b1);
            drive_idle;
        end
        repeat (LATENCY + 4) drive_idle;
        $display("note: cycle %0d: vectors cut short after 3, 2 and 1 beats sent", cycle);
    endtask

    task automatic drive_strobe_only(input [1:0] slot);
        @(negedge clk);
        sym_strobe = 1'b1;
        slot_type = slot;
        samp_valid = 1'b0;
        samp_first = 1'b0;
        strobe_cycle = cycle;
        strobe_swap;
    endtask

    // ring reset while the core runs on
    reg ring_reset_watch = 1'b0;

    always @(negedge ring_clk)
        if (ring_reset_watch && !ring_rst_n && ring_out_valid !== 1'b0)
            fail("ring_out_valid high while the ring is in reset");

    // beats from a list, one per ring cycle, and what the node forwarded
    reg        beat_valid [0:15];
    reg [15:0] beat_data [0:15];
    reg        out_valid [0:15];
    reg [15:0] out_data [0:15];

    task automatic drive_beats(input integer count, input integer release_at);
        integer t;
        if (release_at < 0) begin
            @(negedge ring_clk);
            ring_rst_n = 1'b1;
        end
        for (t = 0; t < count + 2; t = t + 1) begin
            @(negedge ring_clk);
            if (t == release_at)
                ring_rst_n = 1'b1;
            ring_in_valid = t < count ? beat_valid[t] : 1'b0;
            ring_in_data = t < count ? beat_data[t] : 16'd0;
            if (t >= 2) begin
                out_valid[t - 2] = ring_out_valid;
                out_data[t - 2] = ring_out_data;
            end
        end
    endtask

    task automatic ring_reset_test;
        reg [31:0] data;
        reg [31:0] dir0;
        reg [31:0] dir1;
        reg [31:0] dir2;
        reg [31:0] dir3;
        reg [31:0] control;
        reg [1:0]  status;
        integer    k;
        integer    t;
        integer    delay;
        bit        ok;

        reg_read(BEAM_DIR0, dir0);
        reg_read(BEAM_DIR0 + 1, dir1);
        reg_read(BEAM_DIR0 + 2, dir2);
        reg_read(BEAM_DIR0 + 3, dir3);
        reg_read(CONTROL, control);
        ring_acquire;
        ring_reset_watch = 1'b1;

        // reset in the middle of a read request, a whole frame during the
        // reset, and a read in the first cycle after it
        for (t = 0; t < 16; t = t + 1)
            beat_valid[t] = 1'b0;
        ring_tag = ring_tag + 1;
        beat_valid[0] = 1'b1;
        beat_data[0] = {NODE, RING_READ, 2'b00, ring_tag};
        beat_valid[1] = 1'b1;
        beat_data[1] = BEAM_DIR0;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = beat_data[0];
        @(negedge ring_clk);
        ring_in_data = beat_data[1];
        @(negedge ring_clk);
        ring_in_data = 16'd0;
        #2;
        ring_rst_n = 1'b0;
        for (t = 0; t < 4; t = t + 1) begin
            beat_valid[t] = 1'b1;
            beat_data[t] = t == 0 ? {NODE, RING_WRITE, 2'b00, 8'h77} : (t == 1 ? CONTROL : 16'h0000);
        end
        beat_data[3] = 16'h0003;
        drive_beats(5, 99);
        for (t = 0; t < 5; t = t + 1)
            if (out_valid[t] !== 1'b0)
                fail("a beat sent during a ring reset was forwarded");
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
        ring_read_first(BEAM_DIR0, dir0, "read in the first ring cycle after a ring reset");
        reg_expect(CONTROL, control, 32'hFFFF_FFFF);
        ring_acquire;

        // release at each beat position of a write whose tail looks like a
        // header, followed by a read at the first cycle the protocol allows
        for (k = 1; k <= 4; k = k + 1) begin
            @(negedge ring_clk);
            #2;
            ring_rst_n = 1'b0;
            repeat (3) @(negedge ring_clk);
            ring_tag = ring_tag + 1;
            for (t = 0; t < 16; t = t + 1)
                beat_valid[t] = 1'b0;
            for (t = 0; t < 4; t = t + 1)
                beat_valid[t] = 1'b1;
            beat_data[0] = {NODE, RING_WRITE, 2'b00, ring_tag};
            beat_data[1] = BEAM_DIR0 + 1;
            beat_data[2] = {NODE, RING_WRITE, 2'b00, 8'hA5};
            beat_data[3] = CONTROL;
            ring_tag = ring_tag + 1;
            for (t = 5; t < 9; t = t + 1)
                beat_valid[t] = 1'b1;
            beat_data[5] = {NODE, RING_READ, 2'b00, ring_tag};
            beat_data[6] = BEAM_DIR0 + 2;
            beat_data[7] = 16'h0000;
            beat_data[8] = 16'h001B;
            // released at cycle k - 2, out of reset from cycle k
            drive_beats(9, k - 2);
            for (t = 0; t < 4; t = t + 1) begin
                if (t < k && out_valid[t] !== 1'b0)
                    fail($sformatf("release at beat %0d: beat %0d sent during the reset was forwarded", k, t));
                if (t >= k && (out_valid[t] !== 1'b1 || out_data[t] !== beat_data[t]))
                    fail($sformatf("release at beat %0d: beat %0d of the cut frame left as %b %04h", k, t,
                                   out_valid[t], out_data[t]));
            end
            if (out_valid[5] !== 1'b1 || out_data[5][15:10] !== beat_data[5][15:10] || out_data[5][7:0] !== beat_data[5][7:0])
                fail($sformatf("release at beat %0d: the next frame's header left as %04h", k, out_data[5]));
            status = out_data[5][9:8];
            if (status != DONE && status != BUSY)
                fail($sformatf("release at beat %0d: the read after the cut frame returned status %0d", k, status));
            ring_release;
            if (status == BUSY)
                reg_expect(BEAM_DIR0 + 2, dir2, 32'hFFFF_FFFF);
            else begin
                ring_acquire;
                fetch_expect(BEAM_DIR0 + 2, dir2, $sformatf("release at beat %0d: fetch after the cut frame", k));
                ring_release;
            end
            reg_expect(BEAM_DIR0 + 1, dir1, 32'hFFFF_FFFF);
            reg_expect(CONTROL, control, 32'hFFFF_FFFF);
            ring_acquire;
        end

        // A ring reset swept from the last beat of a write to well after it,
        // through the time its request is on its way to the core. The write
        // lands or not, but never with other data, and the read in the first
        // cycle after the reset is served.
        for (delay = 0; delay < 10; delay = delay + 1) begin
            ring_tag = ring_tag + 1;
            for (t = 0; t < 16; t = t + 1)
                beat_valid[t] = 1'b0;
            for (t = 0; t < 4; t = t + 1)
                beat_valid[t] = 1'b1;
            beat_data[0] = {NODE, RING_WRITE, 2'b00, ring_tag};
            beat_data[1] = BEAM_DIR0 + 3;
            beat_data[2] = 16'h0000;
            beat_data[3] = 16'd16 + delay;
            fork
                begin
                    repeat (4 + delay) @(posedge ring_clk);
                    #1;
                    ring_rst_n = 1'b0;
                end
            join_none
            drive_beats(4, 99);
            while (ring_rst_n)
                @(negedge ring_clk);
            repeat (2) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            @(negedge ring_clk);
            ring_read_any(BEAM_DIR0 + 3, data);
            if (data != dir3 && data != 32'd16 + delay)
                fail($sformatf("ring reset %0d cycles after the last beat of a write to BEAM_DIR3: it holds %0d, neither the old %0d nor the new %0d",
                               delay, data, dir3, 16 + delay));
            $display("note: ring reset %0d cycles after the last beat of a write: the write %0s", delay,
                     data == 32'd16 + delay ? "landed" : "was not executed");
            dir3 = data;
        end

        // and while a read is on its way: the fetch after it has nothing
        for (delay = 0; delay < 3; delay = delay + 1) begin
            ring_access(RING_READ, SOLVE_COUNT, 32'd0, status, data);
            repeat (delay) @(posedge ring_clk);
            @(posedge ring_clk);
            #1;
            ring_rst_n = 1'b0;
            repeat (2) @(negedge ring_clk);
            ring_rst_n = 1'b1;
            @(negedge ring_clk);
            ring_access(RING_FETCH, SOLVE_COUNT, 32'd0, status, data);
            check_equal($sformatf("fetch in the first cycle after a ring reset %0d cycles into a read", delay), status,
                        ERROR, 32'h3);
            ring_read_any(BEAM_DIR0, data);
            check_equal("read after the cut read", data, dir0, 32'hFFFF_FFFF);
        end
        ring_reset_watch = 1'b0;
        ring_release;
        reg_write(BEAM_DIR0 + 3, dir0 == 32'd20 ? 32'd24 : dir3);
        side_threads = side_threads - 1;
    endtask

    // read request as the first frame, retrying while busy, then fetches
    task automatic ring_read_first(input [15:0] address, input [31:0] expected, input string what);
        reg [1:0]  status;
        reg [31:0] data;
        integer    k;
        ring_access(RING_READ, address, 32'd0, status, data);
        check_equal({what, ": status"}, status, DONE, 32'h3);
        fetch_expect(address, expected, what);
        ring_release;
    endtask

    task automatic fetch_expect(input [15:0] address, input [31:0] expected, input string what);
        reg [1:0]  status;
        reg [31:0] data;
        integer    k;
        status = BUSY;
        for (k = 0; k < 100 && status == BUSY; k = k + 1)
            ring_access(RING_FETCH, address, 32'd0, status, data);
        check_equal({what, ": fetch status"}, status, DONE, 32'h3);
        check_equal({what, ": data"}, data, expected, 32'hFFFF_FFFF);
    endtask

    // read with the ring lock already held
    task automatic ring_read_any(input [15:0] address, output [31:0] data);
        reg [1:0] status;
        integer   k;
        status = BUSY;
        for (k = 0; k < 100 && status == BUSY; k = k + 1)
            ring_access(RING_READ, address, 32'd0, status, data);
        if (status != DONE)
            fail($sformatf("read request of %04h returned status %0d", address, status));
        status = BUSY;
        for (k = 0; k < 100 && status == BUSY; k = k + 1)
            ring_access(RING_FETCH, address, 32'd0, status, data);
        if (status != DONE)
            fail($sformatf("fetch of %04h returned status %0d", address, status));
    endtask

    // run
    integer rotation_cells;
    integer bist_cycles;
    integer watchdog_cycles;

    initial begin
        // both resets fall after time 0, so every asynchronous reset sees an edge
        // even in a gated domain whose clock does not run during the reset
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        samp_valid = 1'b0;
        samp_first = 1'b0;
        samp_data = 48'd0;
        sym_strobe = 1'b0;
        slot_type = 2'd0;
        ring_in_valid = 1'b0;
        ring_in_data = 16'd0;
        ring_tag = 8'd0;
        ring_ticket = 0;
        ring_serving = 0;
        prng = 32'd1;
        queue_head = 0;
        queue_tail = 0;
        group_count = 0;
        active_bank = 0;
        active_group = -1;
        pending_bank = -1;
        beams_seen = 0;
        latency_max = 0;
        interval_max = 0;
        last_beam_cycle = -1;
        last_beam_data = 128'd0;
        hold_valid = 1'b0;
        monitor_on = 1'b0;
        symbol_index = 0;
        last_beat3 = -100;
        solves_requested = 0;
        solves_tracked = 0;
        last_row = -1;
        last_m = -1;
        solve_cycles_max = 0;
        strobe_cycle = 0;
        next_strobe_cycle = 0;
        swaps = 0;
        swaps_all_beams = 0;
        qr_interval = -1;
        uplink_window_ns = -1.0;
        downlink_window_ns = -1.0;
        strobe_choice_count = 0;
        last_tracked_count = 0;
        ring_reset_watch = 1'b0;
        rotation_cells = -1;
        bist_cycles = -1;
        for (int k = 0; k < 256; k = k + 1) begin
            group_choice[k] = -1;
            codebook_written[k] = 32'd0;
        end
        for (int k = 0; k < 8; k = k + 1)
            staging[k] = 32'd0;
        for (int k = 0; k < 4; k = k + 1)
            active_choices[k] = -1;
        clear_banks;

        trace = $test$plusargs("trace");
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("sram_fault=%s", fault_name))
            fault_name = "";
        if (!$value$plusargs("sram_fault_port=%d", fault_port))
            fault_port = -1;
        load_cases;
        self_check;

        // both resets released at a falling edge of their own clock
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);
        monitor_on = 1'b1;

        header_checks;
        run_plan;

        // drain and close
        wait_control;
        while (side_threads > 0)
            drive_idle;
        repeat (LATENCY + 8)
            drive_idle;
        if (queue_head != queue_tail)
            fail($sformatf("%0d vectors still without a beam sample at the end", queue_tail - queue_head));
        final_report;
    end

    task automatic header_checks;
        reg [31:0] capability;
        reg_read(CAPABILITY, capability);
        check_equal("CAPABILITY", capability, 32'h0001_0840, 32'hFFFF_FFF0);
        rotation_cells = capability[3:0];
        if (rotation_cells != plan_rot_cells_from_file())
            fail($sformatf("the case files were made for ROT_CELLS %0d and the design has %0d: run make cases ROT_CELLS=%0d",
                           plan_rot_cells_from_file(), rotation_cells, rotation_cells));
    endtask

    function automatic integer plan_rot_cells_from_file;
        return plan[0][127:112];
    endfunction

    task automatic final_report;
        integer k;
        $display("note: %0d beam samples checked, %0d swaps (%0d changing all four beams), %0d solves tracked, %0d other checks",
                 beams_seen, swaps, swaps_all_beams, solves_tracked, checks - beams_seen);
        if (solve_cycles_max > 0)
            $display("note: longest strobe-to-result time seen over the ring: %0d cycles", solve_cycles_max);
        if (test_name == "symbols")
            for (k = 1; k <= symbol_index && k < 1024; k = k + 1) begin
                $display("note: symbol %0d, slot type %0d: %0d vectors, %0d beam samples", k, symbol_slot[k],
                         symbol_vectors[k], symbol_beams[k]);
                if (symbol_vectors[k] != symbol_beams[k])
                    fail($sformatf("symbol %0d: %0d vectors gave %0d beam samples", k, symbol_vectors[k],
                                   symbol_beams[k]));
            end
        if (test_name == "workload") begin
            if (uplink_window_ns >= 0.0 && downlink_window_ns >= 0.0) begin
                $display("FIGURE uplink_window_start_ns %0d", longint'(uplink_window_ns));
                $display("FIGURE uplink_window_end_ns %0d", longint'(uplink_window_ns + uplink_window_cycles * period_ns));
                $display("FIGURE downlink_window_start_ns %0d", longint'(downlink_window_ns));
                $display("FIGURE downlink_window_end_ns %0d",
                         longint'(downlink_window_ns + downlink_window_cycles * period_ns));
            end else
                fail("the power windows were not marked");
            $display("FIGURE beam_interval_cycles %0d", interval_max);
            $display("FIGURE beam_latency_cycles %0d", latency_max);
            if (qr_interval > 0)
                $display("FIGURE qr_interval_cycles %0d", qr_interval);
            else
                fail("the QR interval was not measured");
            $display("FIGURE rotation_cells %0d", rotation_cells);
            if (beams_seen == 0)
                fail("no beam samples seen");
        end
        if (bist_cycles >= 0)
            $display("FIGURE bist_cycles %0d", bist_cycles);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    // watchdog
    initial begin
        if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles))
            watchdog_cycles = 3000000;
        #1;
        if (!$test$plusargs("watchdog_cycles") && plan[0][63:32] != 32'd0)
            watchdog_cycles = plan[0][63:32];
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
