module lane_ring_node #(
    parameter [63:0] CFG_DEFAULTS = 64'h0
) (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         dsp_clk,
    input  wire         dsp_rst_n,
    input  wire         scan_en,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid,
    output wire [63:0]  cfg,
    output wire         cfg_pending,
    input  wire [127:0] status
);

    wire [7:0]   address;
    wire         write;
    wire [7:0]   write_data;
    wire         act_now;
    reg  [7:0]   read_data;
    wire         refused;
    wire         missing;

    reg  [63:0]  holding;
    wire         pending;
    wire         snapshot_done;
    wire         snapshot_valid;
    wire [127:0] snapshot;

    ring_stage u_stage (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .in_data(ring_in_data),
        .in_valid(ring_in_valid),
        .out_data(ring_out_data),
        .out_valid(ring_out_valid),
        .address(address),
        .write(write),
        .write_data(write_data),
        .act_now(act_now),
        .read_data(read_data),
        .refused(refused),
        .missing(missing)
    );

    // address decode
    wire is_setting = (address[7:3] == 5'h00);
    wire is_commit = (address == 8'h08);
    wire is_snapshot = (address == 8'h09);
    wire is_status = (address[7:4] == 4'h1);

    assign missing = !(is_setting || is_commit || is_snapshot || (is_status && !write));
    assign refused = write && (is_setting || is_commit) && pending;

    wire write_ok = act_now && write && !missing && !refused;

    // read data
    always @(*) begin
        if (is_setting)
            read_data = holding[8 * address[2:0] +: 8];
        else if (is_commit)
            read_data = {7'b0, pending};
        else if (is_snapshot)
            read_data = {6'b0, snapshot_valid, snapshot_done};
        else if (is_status && snapshot_valid)
            read_data = snapshot[8 * address[3:0] +: 8];
        else
            read_data = 8'h00;
    end

    // holding registers
    // every byte has its own enable and a constant offset, because Yosys writes a variable part-select on the
    // left back at a negative offset, which Verilator reads as zeros
    wire [7:0] holding_write = (write_ok && is_setting) ? 8'h01 << address[2:0] : 8'h00;
    integer holding_byte;

    // the bytes keep their own enables behind one gate for the whole set
    wire holding_enable = (write_ok && is_setting) || !ring_rst_n;
    wire holding_clk;

    bmrx_clock_gate_lvt u_holding_gate (
        .clk(ring_clk),
        .enable(holding_enable),
        .test_enable(scan_en),
        .gated_clk(holding_clk)
    );

    always @(posedge holding_clk) begin
        if (!ring_rst_n)
            holding <= CFG_DEFAULTS;
        else
            for (holding_byte = 0; holding_byte < 8; holding_byte = holding_byte + 1)
                if (holding_write[holding_byte])
                    holding[8 * holding_byte +: 8] <= write_data;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n || (holding_write != 8'h00))
            assert (holding_enable);
    end

    cfg_crossing #(
        .WIDTH(64),
        .DEFAULTS(CFG_DEFAULTS)
    ) u_cfg (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .dsp_clk(dsp_clk),
        .dsp_rst_n(dsp_rst_n),
        .holding(holding),
        .commit(write_ok && is_commit),
        .pending(pending),
        .cfg(cfg)
    );

    // a read of status byte 0 also asks for the next snapshot
    wire snapshot_request = act_now && ((write && is_snapshot) || (!write && address == 8'h10));

    status_crossing #(
        .WIDTH(128)
    ) u_status (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .dsp_clk(dsp_clk),
        .dsp_rst_n(dsp_rst_n),
        .request(snapshot_request),
        .done(snapshot_done),
        .valid(snapshot_valid),
        .snapshot(snapshot),
        .status(status)
    );

    // the top synchronizes cfg_pending into a clock gate enable, so it leaves from a register, loaded with the
    // settled value of pending in the next cycle
    reg pending_held;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pending_held <= 1'b1;
        end else begin
            pending_held <= pending || (write_ok && is_commit);
        end
    end

    assign cfg_pending = pending_held;

endmodule
