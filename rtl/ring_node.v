module ring_node #(
    parameter [3:0] NODE_ID = 4'd1
) (
    input             ring_clk,
    input             ring_rst_n,

    input             ring_in_valid,
    input      [15:0] ring_in_data,
    output reg        ring_out_valid,
    output reg [15:0] ring_out_data,

    output     [15:0] brq_data,
    output            brq_load_addr,
    output            brq_load_high,
    output            brq_valid,
    output            brq_we,
    input             brq_busy,
    input             brq_done,
    input             brq_err,
    input             brq_write,
    input      [31:0] brq_rdata,

    input             core_in_reset
);

    localparam [1:0] OP_NONE = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_READ = 2'd2;

    localparam [1:0] STATUS_DONE = 2'd1;
    localparam [1:0] STATUS_BUSY = 2'd2;
    localparam [1:0] STATUS_ERROR = 2'd3;

    localparam [1:0] READ_NONE = 2'd0;
    localparam [1:0] READ_PENDING = 2'd1;
    localparam [1:0] READ_DONE = 2'd2;
    localparam [1:0] READ_FAILED = 2'd3;

    // pin registers
    // These have no reset so that the beat sampled in the last reset cycle
    // is known, and a frame that starts right after the reset can be decoded.
    reg        in_valid;
    reg [15:0] in_data;

    always @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data <= ring_in_data;
    end

    // frame position
    reg       live;
    reg       after_idle;
    reg [1:0] beat;

    wire first = in_valid & after_idle;
    wire beat1 = in_valid & (beat == 2'd1);
    wire beat2 = in_valid & (beat == 2'd2);
    wire beat3 = in_valid & (beat == 2'd3);

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            live <= 1'b0;
            after_idle <= 1'b0;
            beat <= 2'd0;
        end else begin
            live <= 1'b1;
            after_idle <= ~in_valid;
            if (first)
                beat <= 2'd1;
            else if (beat1 | beat2)
                beat <= beat + 2'd1;
            else
                beat <= 2'd0;
        end
    end

    // header decode
    // The status leaves with beat 0 while beat 1 is still at the pin, so the
    // ring-domain check reads the address page straight from ring_in_data.
    wire [1:0] operation = in_data[11:10];
    wire       ours = first & (in_data[15:12] == NODE_ID);
    wire       access = (operation == OP_WRITE) | (operation == OP_READ);
    wire       ring_page = &ring_in_data[15:8];

    reg [1:0] read_state;
    reg [1:0] status;

    always @(*) begin
        case (operation)
            OP_NONE:
                status = STATUS_DONE;
            OP_WRITE, OP_READ:
                if (ring_page)
                    status = STATUS_DONE;
                else if (core_in_reset)
                    status = STATUS_ERROR;
                else if (brq_busy)
                    status = STATUS_BUSY;
                else
                    status = STATUS_DONE;
            default:
                case (read_state)
                    READ_PENDING: status = STATUS_BUSY;
                    READ_DONE: status = STATUS_DONE;
                    default: status = STATUS_ERROR;
                endcase
        endcase
    end

    // accepted work for the rest of the frame
    reg core_access;
    reg ring_access;
    reg fetch_data;
    reg write;
    reg status_hit;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            core_access <= 1'b0;
            ring_access <= 1'b0;
            fetch_data <= 1'b0;
            write <= 1'b0;
            status_hit <= 1'b0;
        end else begin
            if (first) begin
                core_access <= ours & access & ~ring_page & (status == STATUS_DONE);
                ring_access <= ours & access & ring_page;
                fetch_data <= ours & ~access & (operation != OP_NONE) & (status == STATUS_DONE);
                write <= operation == OP_WRITE;
            end
            if (beat1)
                status_hit <= in_data[7:0] == 8'h00;
        end
    end

    // bridge payload, loaded beat by beat
    assign brq_data = in_data;
    assign brq_load_addr = core_access & beat1;
    assign brq_load_high = core_access & beat2;
    assign brq_valid = core_access & beat3;
    assign brq_we = write;

    // ring status register
    reg core_reset;
    reg write_error;

    wire ring_write = ring_access & beat3 & write;
    wire ring_read = ring_access & beat3 & ~write;
    wire clear_core_reset = ring_write & status_hit & in_data[0];
    wire clear_write_error = ring_write & status_hit & in_data[1];
    wire set_write_error = (brq_done & brq_write & brq_err) | (ring_write & ~status_hit);

    wire [31:0] ring_status = {29'd0, core_in_reset, write_error, core_reset};

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            core_reset <= 1'b0;
            write_error <= 1'b0;
        end else begin
            core_reset <= core_in_reset | (core_reset & ~clear_core_reset);
            write_error <= set_write_error | (write_error & ~clear_write_error);
        end
    end

    // last accepted read
    reg [31:0] read_data;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            read_state <= READ_NONE;
        end else if (ring_read) begin
            read_state <= status_hit ? READ_DONE : READ_FAILED;
        end else if (brq_valid & ~write) begin
            read_state <= READ_PENDING;
        end else if (brq_done & ~brq_write & (read_state == READ_PENDING)) begin
            read_state <= brq_err ? READ_FAILED : READ_DONE;
        end
    end

    always @(posedge ring_clk) begin
        if (ring_read)
            read_data <= ring_status;
        else if (brq_done & ~brq_write & (read_state == READ_PENDING))
            read_data <= brq_rdata;
    end

    // forward with status and fetch data
    reg [15:0] out_next;

    always @(*) begin
        if (ours)
            out_next = {in_data[15:10], status, in_data[7:0]};
        else if (fetch_data & beat2)
            out_next = read_data[31:16];
        else if (fetch_data & beat3)
            out_next = read_data[15:0];
        else
            out_next = in_data;
    end

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 16'd0;
        end else begin
            ring_out_valid <= in_valid & live;
            ring_out_data <= out_next;
        end
    end

endmodule
