module top_leaf_store #(
    parameter [2:0] LANE = 3'd0,
    parameter EQ_TAPS = 5
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         slot_start,
    input  wire [5:0]   slot_leaf,
    output reg          seed_valid,
    output reg  [1:0]   seed_index,
    output reg  [127:0] seed_data,
    input  wire         wb_valid,
    input  wire [1:0]   wb_index,
    input  wire [5:0]   wb_leaf,
    input  wire [127:0] wb_data,
    input  wire         acc_req,
    input  wire [2:0]   acc_lane,
    input  wire [1:0]   acc_cmd,
    input  wire [7:0]   acc_addr,
    input  wire [127:0] acc_wdata,
    output reg          acc_done,
    output reg          acc_rdata_valid,
    output wire [127:0] acc_rdata
);

    localparam [1:0] ACCESS_READ = 2'd0;
    localparam [1:0] ACCESS_WRITE = 2'd1;
    localparam [1:0] ACCESS_CLEAR = 2'd2;
    localparam [1:0] ACCESS_FLAGS = 2'd3;

    // default seed: 1.0 at index EQ_TAPS/2 of hxx (taps 0 to 5) and of hyy
    // (taps 18 to 23), six tap places per filter whatever EQ_TAPS is
    function [127:0] default_word;
        input integer index;
        integer slot;
        integer tap;
        begin
            default_word = 128'd0;
            for (slot = 0; slot < 8; slot = slot + 1) begin
                tap = 8 * index + slot;
                if ((tap / 6 == 0 || tap / 6 == 3) && (tap % 6 == EQ_TAPS / 2))
                    default_word[16 * slot +: 16] = 16'h0040;
            end
        end
    endfunction

    localparam [127:0] DEFAULT_WORD0 = default_word(0);
    localparam [127:0] DEFAULT_WORD1 = default_word(1);
    localparam [127:0] DEFAULT_WORD2 = default_word(2);

    // writeback port registers
    reg         wb_q_valid;
    reg [1:0]   wb_q_index;
    reg [5:0]   wb_q_leaf;
    reg [127:0] wb_q_data;
    reg [1:0]   wb_count;

    always @(posedge clk) begin
        if (!rst_n)
            wb_q_valid <= 1'b0;
        else
            wb_q_valid <= wb_valid;
    end

    // loaded only with wb_valid, because it is read only with wb_q_valid
    wire writeback_gate_enable = !rst_n || wb_valid;
    wire writeback_clk;

    bmrx_clock_gate u_writeback_gate (
        .clk(clk),
        .enable(writeback_gate_enable),
        .test_enable(test_mode),
        .gated_clk(writeback_clk)
    );

    always @(posedge writeback_clk) begin
        wb_q_index <= wb_index;
        wb_q_leaf <= wb_leaf;
        wb_q_data <= wb_data;
    end

    always @(posedge clk) begin
        if (wb_valid)
            assert (writeback_gate_enable);
    end

    // arbitration: writeback, then seed read, then ring access
    reg        seed_busy;
    reg [5:0]  seed_leaf;
    reg [1:0]  seed_step;
    reg        seed_from_sram;
    reg        access_wait;
    reg [63:0] leaf_valid;

    wire writeback_go = wb_q_valid;
    wire seed_go = seed_busy && !writeback_go;
    wire seed_sram = (seed_step == 2'd0) ? leaf_valid[seed_leaf] : seed_from_sram;
    wire access_request = rst_n && acc_req && (acc_lane == LANE) && !access_wait;
    wire access_go = access_request && !writeback_go && !seed_go;

    always @(posedge clk) begin
        if (!rst_n)
            wb_count <= 2'd0;
        else if (writeback_go)
            wb_count <= wb_count + 2'd1;
    end

    // seed sequence
    always @(posedge clk) begin
        if (!rst_n)
            seed_busy <= 1'b0;
        else if (slot_start)
            seed_busy <= 1'b1;
        else if (seed_go && seed_step == 2'd3)
            seed_busy <= 1'b0;
    end

    always @(posedge clk) begin
        if (slot_start) begin
            seed_leaf <= slot_leaf;
            seed_step <= 2'd0;
        end else if (seed_go) begin
            seed_step <= seed_step + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (seed_go && seed_step == 2'd0)
            seed_from_sram <= leaf_valid[seed_leaf];
    end

    // the guard between slots leaves every seed time to finish
    always @(posedge clk) begin
        if (rst_n && slot_start)
            assert (!seed_busy);
    end

    // ring access, served once per request
    always @(posedge clk) begin
        if (!rst_n)
            access_wait <= 1'b0;
        else if (access_go)
            access_wait <= 1'b1;
        else if (!(acc_req && acc_lane == LANE))
            access_wait <= 1'b0;
    end

    // leaf valid flags
    // The gate opens for every cycle of a ring request, whatever its lane and
    // command, so that its enable takes no ring_clk field. The flags then load
    // their own value unless the request is served as a clear.
    wire        flag_clear = access_go && acc_cmd == ACCESS_CLEAR;
    wire        flag_set = writeback_go && wb_count == 2'd3;
    wire [63:0] flag_mask = flag_set ? 64'd1 << wb_q_leaf : 64'd0;
    wire        flag_gate_enable = !rst_n || acc_req || (wb_q_valid && wb_count == 2'd3);
    wire        flag_clk;

    bmrx_clock_gate u_flag_gate (
        .clk(clk),
        .enable(flag_gate_enable),
        .test_enable(test_mode),
        .gated_clk(flag_clk)
    );

    always @(posedge flag_clk) begin
        if (!rst_n || flag_clear)
            leaf_valid <= 64'd0;
        else
            leaf_valid <= leaf_valid | flag_mask;
    end

    always @(posedge clk) begin
        if (!rst_n || flag_clear || flag_set)
            assert (flag_gate_enable);
    end

    // SRAM
    wire         sram_enable;
    wire         sram_write;
    wire [7:0]   sram_address;
    wire [127:0] sram_write_data;
    wire [127:0] sram_read_data;

    assign sram_enable = writeback_go || (seed_go && seed_sram) || (access_go && (acc_cmd == ACCESS_READ || acc_cmd == ACCESS_WRITE));
    assign sram_write = writeback_go || (access_go && acc_cmd == ACCESS_WRITE);
    assign sram_address = writeback_go ? {wb_q_leaf, wb_q_index} : seed_go ? {seed_leaf, seed_step} : acc_addr;
    assign sram_write_data = writeback_go ? wb_q_data : acc_wdata;

    // The gate takes the chip enable of the same cycle, so that it passes
    // exactly the edges that end an access. A registered enable would come a
    // cycle late and lose seed word 0 and writeback word 0. The SRAM holds no
    // reset state, so this gate alone has no reset term.
    wire sram_gate_enable = sram_enable;
    wire sram_clk;

    bmrx_clock_gate u_sram_gate (
        .clk(clk),
        .enable(sram_gate_enable),
        .test_enable(test_mode),
        .gated_clk(sram_clk)
    );

    always @(posedge clk) begin
        if (sram_enable)
            assert (sram_gate_enable);
    end

    bmrx_sram_256x128 u_sram (
        .clk(sram_clk),
        .chip_enable(sram_enable),
        .write_enable(sram_write),
        .address(sram_address),
        .write_data(sram_write_data),
        .read_data(sram_read_data)
    );

    // read stage, the cycle in which the SRAM output is valid
    reg       read_seed;
    reg       read_sram;
    reg [1:0] read_index;
    reg       read_access;
    reg       read_flags;
    reg       read_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_seed <= 1'b0;
            read_access <= 1'b0;
        end else begin
            read_seed <= seed_go;
            read_access <= access_go;
        end
    end

    always @(posedge clk) begin
        read_sram <= seed_sram;
        read_index <= seed_step;
    end

    // only a word read and a flag read return data, a write or a clear returns 0
    always @(posedge clk) begin
        if (access_go) begin
            read_flags <= acc_cmd[1];
            read_word <= acc_cmd == ACCESS_READ || acc_cmd == ACCESS_FLAGS;
        end
    end

    reg [127:0] default_data;

    always @(*) begin
        case (read_index)
            2'd0: default_data = DEFAULT_WORD0;
            2'd1: default_data = DEFAULT_WORD1;
            2'd2: default_data = DEFAULT_WORD2;
            default: default_data = 128'd0;
        endcase
    end

    // output registers to the lane
    always @(posedge clk) begin
        if (!rst_n)
            seed_valid <= 1'b0;
        else
            seed_valid <= read_seed;
    end

    always @(posedge clk) begin
        seed_index <= read_index;
    end

    // loaded only in the read stage of a seed or an access, because it is
    // read only with seed_valid or acc_rdata_valid
    wire seed_gate_enable = !rst_n || read_seed || read_access;
    wire seed_clk;

    bmrx_clock_gate u_seed_gate (
        .clk(clk),
        .enable(seed_gate_enable),
        .test_enable(test_mode),
        .gated_clk(seed_clk)
    );

    always @(posedge clk) begin
        if (read_seed || read_access)
            assert (seed_gate_enable);
    end

    always @(posedge seed_clk) begin
        if (read_seed && !read_sram)
            seed_data <= default_data;
        else if (!read_seed && read_flags)
            seed_data <= {64'd0, leaf_valid};
        else
            seed_data <= sram_read_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            acc_done <= 1'b0;
            acc_rdata_valid <= 1'b0;
        end else begin
            acc_done <= read_access;
            acc_rdata_valid <= read_access && read_word;
        end
    end

    assign acc_rdata = seed_data;

endmodule
