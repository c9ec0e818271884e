module beam_tb;

    reg         clk;
    reg         rst_n;
    reg         samp_valid;
    reg         samp_first;
    reg         samp_swap;
    reg  [47:0] samp_data;
    reg         wload_valid;
    reg  [3:0]  wload_addr;
    reg  [31:0] wload_data;
    wire        beam_valid;
    wire [31:0] beam_data;
    wire [5:0]  scan_out;

    beam dut (
        .clk(clk),
        .rst_n(rst_n),
        .samp_valid(samp_valid),
        .samp_first(samp_first),
        .samp_swap(samp_swap),
        .samp_data(samp_data),
        .wload_valid(wload_valid),
        .wload_addr(wload_addr),
        .wload_data(wload_data),
        .beam_valid(beam_valid),
        .beam_data(beam_data),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(6'd0),
        .scan_out(scan_out)
    );

    initial clk = 1'b0;
    always #5 clk = !clk;

    // options
    // a nonzero model_fault plants a known error in the expected values, and
    // the run must then report failures
    integer seed;
    integer vectors;
    integer model_fault;

    integer edge_count;

    initial edge_count = 0;
    always @(posedge clk) edge_count = edge_count + 1;

    // reference model
    reg signed [15:0] shadow_i [0:7];
    reg signed [15:0] shadow_q [0:7];
    reg signed [15:0] active_i [0:7];
    reg signed [15:0] active_q [0:7];
    reg        [4:0]  shadow_shift;
    reg        [4:0]  active_shift;
    reg        [1:0]  model_count;
    reg signed [63:0] acc_i;
    reg signed [63:0] acc_q;
    reg               late_swap;

    // expected results
    reg     [31:0] expect_data [0:255];
    integer        expect_edge [0:255];
    integer        head;
    integer        tail;
    reg     [31:0] last_data;

    // results and coverage
    integer passed;
    integer failed;
    integer saturated_high;
    integer saturated_low;
    integer unsaturated;
    integer shift_zero;
    integer swaps;
    integer swaps_with_load;
    integer resets;
    integer short_vectors;
    integer boundaries;
    integer gapped_vectors;

    function [15:0] round_saturate;
        input signed [63:0] value;
        input        [4:0]  shift;
        reg   signed [63:0] scaled;
        begin
            scaled = value;
            if (shift > 0 && model_fault != 2)
                scaled = scaled + (64'sd1 <<< (shift - 1));
            scaled = scaled >>> shift;
            if (scaled >= -32769 && scaled <= -32768 || scaled >= 32767 && scaled <= 32768)
                boundaries = boundaries + 1;
            if (scaled > 32767) begin
                round_saturate = 16'h7fff;
                saturated_high = saturated_high + 1;
            end else if (scaled < -32768) begin
                round_saturate = 16'h8000;
                saturated_low = saturated_low + 1;
            end else begin
                round_saturate = scaled[15:0];
                unsaturated = unsaturated + 1;
            end
        end
    endfunction

    task model_reset;
        integer a;
        begin
            for (a = 0; a < 8; a = a + 1) begin
                shadow_i[a] = 16'sd0;
                shadow_q[a] = 16'sd0;
                active_i[a] = 16'sd0;
                active_q[a] = 16'sd0;
            end
            shadow_shift = 5'd0;
            active_shift = 5'd0;
            model_count = 2'd0;
            late_swap = 1'b0;
            head = tail;
            last_data = 32'd0;
        end
    endtask

    task copy_bank;
        integer a;
        begin
            for (a = 0; a < 8; a = a + 1) begin
                active_i[a] = shadow_i[a];
                active_q[a] = shadow_q[a];
            end
            active_shift = shadow_shift;
        end
    endtask

    task write_shadow;
        input [3:0]  addr;
        input [31:0] data;
        begin
            if (addr < 8) begin
                shadow_i[addr] = data[15:0];
                shadow_q[addr] = data[31:16];
            end else if (addr == 8) begin
                shadow_shift = data[4:0];
            end
        end
    endtask

    task model_beat;
        input [47:0] data;
        input        first;
        integer      beat;
        integer      a;
        integer      antenna;
        reg signed [63:0] xi;
        reg signed [63:0] xq;
        reg signed [63:0] wi;
        reg signed [63:0] wq;
        reg signed [63:0] pair_i;
        reg signed [63:0] pair_q;
        reg        [15:0] y_i;
        reg        [15:0] y_q;
        begin
            beat = first ? 0 : model_count;
            model_count = beat + 1;
            pair_i = 0;
            pair_q = 0;
            for (a = 0; a < 2; a = a + 1) begin
                antenna = 2 * beat + a;
                xi = $signed(data[24 * a +: 12]);
                xq = $signed(data[24 * a + 12 +: 12]);
                wi = active_i[antenna];
                wq = active_q[antenna];
                pair_i = pair_i + wi * xi - wq * xq;
                pair_q = pair_q + wi * xq + wq * xi;
            end
            if (beat == 0) begin
                acc_i = pair_i;
                acc_q = pair_q;
            end else begin
                acc_i = acc_i + pair_i;
                acc_q = acc_q + pair_q;
            end
            if (beat == 3) begin
                y_i = round_saturate(acc_i, active_shift);
                y_q = round_saturate(acc_q, active_shift);
                if (active_shift == 0)
                    shift_zero = shift_zero + 1;
                expect_data[tail % 256] = {y_q, y_i};
                expect_edge[tail % 256] = edge_count + (model_fault == 3 ? 7 : 6);
                tail = tail + 1;
            end
        end
    endtask

    // one pin cycle, driven after a falling edge and captured at the next
    // rising edge (edge_count + 1), with the model in the order of that edge
    // and the one after
    task cycle;
        input        valid;
        input        first;
        input        swap;
        input [47:0] data;
        input        load;
        input [3:0]  addr;
        input [31:0] word;
        begin
            samp_valid = valid;
            samp_first = first;
            samp_swap = swap;
            samp_data = data;
            wload_valid = load;
            wload_addr = addr;
            wload_data = word;

            if (valid)
                model_beat(data, first);

            if (model_fault == 1) begin
                if (late_swap)
                    copy_bank;
                late_swap = swap;
            end else if (swap && !(load && model_fault == 4)) begin
                copy_bank;
            end

            if (load)
                write_shadow(addr, word);

            if (swap && load && model_fault == 4)
                copy_bank;

            @(negedge clk);
        end
    endtask

    // check every edge
    always @(posedge clk) begin
        #1;
        if (!rst_n) begin
            if (beam_valid !== 1'b0 || beam_data !== 32'd0) begin
                $display("FAIL edge %0d: outputs not cleared in reset", edge_count);
                failed = failed + 1;
            end
        end else if (head != tail && expect_edge[head % 256] == edge_count) begin
            if (beam_valid === 1'b1 && beam_data === expect_data[head % 256]) begin
                passed = passed + 1;
            end else begin
                $display("FAIL edge %0d: valid %b data %h, expected %h", edge_count, beam_valid, beam_data, expect_data[head % 256]);
                failed = failed + 1;
            end
            last_data = beam_data;
            head = head + 1;
        end else if (beam_valid !== 1'b0) begin
            $display("FAIL edge %0d: unexpected beam_valid", edge_count);
            failed = failed + 1;
        end else if (beam_data !== last_data) begin
            $display("FAIL edge %0d: beam_data %h changed without beam_valid", edge_count, beam_data);
            failed = failed + 1;
        end
    end

    // stimulus classes
    function [31:0] random32;
        input integer dummy;
        begin
            random32 = $random(seed);
        end
    endfunction

    function [11:0] random_sample;
        input integer dummy;
        integer choice;
        begin
            choice = random32(0) % 8;
            if (choice < 5)
                random_sample = random32(0);
            else if (choice == 5)
                random_sample = (random32(0) % 2) ? 12'h800 : 12'h7ff;
            else
                random_sample = random32(0) % 33 - 16;
        end
    endfunction

    function [15:0] random_weight;
        input integer dummy;
        integer choice;
        begin
            choice = random32(0) % 8;
            if (choice < 4)
                random_weight = random32(0);
            else if (choice == 4)
                random_weight = (random32(0) % 2) ? 16'h8000 : 16'h7fff;
            else
                random_weight = $signed(random32(0)) >>> (16 + random32(0) % 16);
        end
    endfunction

    function [31:0] random_load;
        input [3:0] addr;
        reg   [31:0] word;
        begin
            word = random32(0);
            if (addr < 8)
                word = {random_weight(0), random_weight(0)};
            else if (random32(0) % 2)
                word[4:0] = random32(0) % 4;
            random_load = word;
        end
    endfunction

    // a few vectors are cut short or have an idle cycle between beats, to
    // exercise the restart on samp_first and the count of valid beats
    task random_vector;
        input first_load;
        integer beat;
        integer beats;
        reg        load;
        reg  [3:0] addr;
        reg [47:0] data;
        begin
            beats = random32(0) % 64 == 0 ? 1 + random32(0) % 3 : 4;
            if (beats < 4)
                short_vectors = short_vectors + 1;
            for (beat = 0; beat < beats; beat = beat + 1) begin
                if (beat > 0 && random32(0) % 64 == 0) begin
                    gapped_vectors = gapped_vectors + 1;
                    random_idle(1'b0);
                end
                data = {random_sample(0), random_sample(0), random_sample(0), random_sample(0)};
                load = (beat == 0 && first_load) || random32(0) % 3 == 0;
                addr = random32(0) % 16;
                cycle(1'b1, beat == 0, 1'b0, data, load, addr, random_load(addr));
            end
        end
    endtask

    task random_idle;
        input swap;
        reg        load;
        reg  [3:0] addr;
        begin
            load = random32(0) % 3 == 0 || (swap && random32(0) % 2);
            addr = load && swap ? random32(0) % 9 : random32(0) % 16;
            if (swap) begin
                swaps = swaps + 1;
                if (load)
                    swaps_with_load = swaps_with_load + 1;
            end
            cycle(1'b0, 1'b0, swap, 48'd0, load, addr, random_load(addr));
        end
    endtask

    // directed vectors put the rounded result on and next to both clamp
    // limits at shifts 0 to 2, using weights of 128 and 1 on antennas 0 and 1
    // for an exact accumulator of 128a + b from the samples a and b of beat 0
    task boundary_vectors;
        integer shift;
        integer center;
        integer offset;
        integer target;
        integer a_i;
        integer b_i;
        integer a_q;
        integer b_q;
        integer addr;
        begin
            cycle(1'b0, 1'b0, 1'b0, 48'd0, 1'b1, 4'd0, 32'd128);
            cycle(1'b0, 1'b0, 1'b0, 48'd0, 1'b1, 4'd1, 32'd1);
            for (addr = 2; addr < 8; addr = addr + 1)
                cycle(1'b0, 1'b0, 1'b0, 48'd0, 1'b1, addr, 32'd0);
            for (shift = 0; shift < 3; shift = shift + 1) begin
                cycle(1'b0, 1'b0, 1'b0, 48'd0, 1'b1, 4'd8, shift);
                cycle(1'b0, 1'b0, 1'b1, 48'd0, 1'b0, 4'd0, 32'd0);
                for (center = 0; center < 4; center = center + 1) begin
                    for (offset = -(1 << shift); offset <= (1 << shift); offset = offset + 1) begin
                        target = (center == 0 ? 32767 : center == 1 ? 32768 : center == 2 ? -32768 : -32769) * (1 << shift) + offset;
                        a_i = target / 128;
                        b_i = target - 128 * a_i;
                        a_q = (-target - 1) / 128;
                        b_q = -target - 1 - 128 * a_q;
                        cycle(1'b1, 1'b1, 1'b0, {b_q[11:0], b_i[11:0], a_q[11:0], a_i[11:0]}, 1'b0, 4'd0, 32'd0);
                        cycle(1'b1, 1'b0, 1'b0, 48'd0, 1'b0, 4'd0, 32'd0);
                        cycle(1'b1, 1'b0, 1'b0, 48'd0, 1'b0, 4'd0, 32'd0);
                        cycle(1'b1, 1'b0, 1'b0, 48'd0, 1'b0, 4'd0, 32'd0);
                        cycle(1'b0, 1'b0, 1'b0, 48'd0, 1'b0, 4'd0, 32'd0);
                    end
                end
            end
        end
    endtask

    // a reset is asserted between edges in mid-vector and held with traffic
    // on the pins, then a vector and a load start in the first cycle after it
    task reset_in_traffic;
        integer count;
        begin
            cycle(1'b1, 1'b1, 1'b0, {random32(0), random32(0)}, 1'b0, 4'd0, 32'd0);
            samp_valid = 1'b1;
            samp_data = {random32(0), random32(0)};
            #2;
            rst_n = 1'b0;
            model_reset;
            resets = resets + 1;
            for (count = 0; count < 3; count = count + 1) begin
                samp_valid = 1'b1;
                samp_first = count == 0;
                samp_swap = count == 2;
                samp_data = {random32(0), random32(0)};
                wload_valid = 1'b1;
                wload_addr = count;
                wload_data = random32(0);
                @(negedge clk);
            end
            rst_n = 1'b1;
            random_vector(1'b1);
            random_idle(1'b0);
        end
    endtask

    integer vector;
    integer idle;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("vectors=%d", vectors))
            vectors = 4000;
        if (!$value$plusargs("model_fault=%d", model_fault))
            model_fault = 0;

        passed = 0;
        failed = 0;
        saturated_high = 0;
        saturated_low = 0;
        unsaturated = 0;
        shift_zero = 0;
        swaps = 0;
        swaps_with_load = 0;
        resets = 0;
        short_vectors = 0;
        boundaries = 0;
        gapped_vectors = 0;
        head = 0;
        tail = 0;

        rst_n = 1'b0;
        model_reset;
        samp_valid = 1'b0;
        samp_first = 1'b0;
        samp_swap = 1'b0;
        samp_data = 48'd0;
        wload_valid = 1'b0;
        wload_addr = 4'd0;
        wload_data = 32'd0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        boundary_vectors;

        for (vector = 0; vector < vectors; vector = vector + 1) begin
            if (vector == vectors / 2) begin
                reset_in_traffic;
            end else begin
                for (idle = random32(0) % 8 == 0 ? random32(0) % 4 : 0; idle > 0; idle = idle - 1)
                    random_idle(1'b0);
                random_idle(random32(0) % 4 == 0);
                random_vector(1'b0);
            end
        end
        repeat (10) random_idle(1'b0);

        if (head != tail) begin
            $display("FAIL: %0d expected results never appeared", tail - head);
            failed = failed + tail - head;
        end

        $display("coverage: %0d saturated high, %0d saturated low, %0d unsaturated, %0d at shift 0, %0d swaps, %0d with a load in the swap cycle, %0d resets, %0d short vectors, %0d gaps, %0d at a clamp limit",
                 saturated_high, saturated_low, unsaturated, shift_zero, swaps, swaps_with_load, resets, short_vectors, gapped_vectors, boundaries);
        if (saturated_high == 0 || saturated_low == 0 || unsaturated == 0 || shift_zero == 0 || swaps_with_load == 0 || resets == 0 || short_vectors == 0 || gapped_vectors == 0 || boundaries == 0) begin
            $display("FAIL: coverage hole");
            failed = failed + 1;
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
