module top_ring_node #(
    parameter [63:0] CFG_DEFAULTS = 64'h0
) (
    input  wire         test_mode,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         dsp_clk,
    input  wire         dsp_rst_n,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid,
    output wire [63:0]  cfg,
    input  wire [255:0] status,
    output wire         acc_req,
    output wire [2:0]   acc_lane,
    output wire [1:0]   acc_cmd,
    output wire [7:0]   acc_addr,
    output wire [127:0] acc_wdata,
    input  wire         acc_done,
    input  wire [127:0] acc_rdata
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
    wire [255:0] snapshot;

    reg  [2:0]   lane_q;
    reg  [1:0]   cmd_q;
    reg  [7:0]   addr_q;
    reg  [127:0] wdata_q;
    wire         access_busy;
    wire         access_valid;
    wire         access_clear;
    wire [127:0] access_rdata;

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
    wire is_lane = (address == 8'h0A);
    wire is_cmd = (address == 8'h0B);
    wire is_addr = (address == 8'h0C);
    wire is_go = (address == 8'h0D);
    wire is_status = (address[7:5] == 3'h1);
    wire is_wdata = (address[7:4] == 4'h4);
    wire is_rdata = (address[7:4] == 4'h5);

    wire is_access = is_lane || is_cmd || is_addr || is_go || is_wdata;
    wire is_readable = is_setting || is_commit || is_snapshot || is_access || is_status || is_rdata;
    wire is_writable = is_setting || is_commit || is_snapshot || is_access;

    assign missing = write ? !is_writable : !is_readable;
    assign refused = write ? (((is_setting || is_commit) && pending) || (is_access && access_busy)) : (is_rdata && access_busy);

    wire write_ok = act_now && write && !missing && !refused;

    // read data
    always @(*) begin
        if (is_setting)
            read_data = holding[8 * address[2:0] +: 8];
        else if (is_commit)
            read_data = {7'b0, pending};
        else if (is_snapshot)
            read_data = {6'b0, snapshot_valid, snapshot_done};
        else if (is_lane)
            read_data = {5'b0, lane_q};
        else if (is_cmd)
            read_data = {6'b0, cmd_q};
        else if (is_addr)
            read_data = addr_q;
        else if (is_go)
            read_data = {7'b0, access_busy};
        else if (is_status && snapshot_valid)
            read_data = snapshot[8 * address[4:0] +: 8];
        else if (is_wdata)
            read_data = wdata_q[8 * address[3:0] +: 8];
        else if (is_rdata && access_valid && !access_busy)
            read_data = access_rdata[8 * address[3:0] +: 8];
        else
            read_data = 8'h00;
    end

    // holding registers
    // every byte has its own enable and a constant offset, because Yosys writes a variable part-select on the
    // left back at a negative offset, which Verilator reads as zeros
    wire [7:0] holding_write = (write_ok && is_setting) ? 8'h01 << address[2:0] : 8'h00;
    integer holding_byte;

    // one gate for the eight bytes, which keep their byte enables
    wire holding_gate_enable = !ring_rst_n || (write_ok && is_setting);
    wire holding_clk;

    bmrx_clock_gate u_holding_gate (
        .clk(ring_clk),
        .enable(holding_gate_enable),
        .test_enable(test_mode),
        .gated_clk(holding_clk)
    );

    always @(posedge ring_clk) begin
        if (!ring_rst_n || holding_write != 8'h00)
            assert (holding_gate_enable);
    end

    always @(posedge holding_clk) begin
        if (!ring_rst_n)
            holding <= CFG_DEFAULTS;
        else
            for (holding_byte = 0; holding_byte < 8; holding_byte = holding_byte + 1)
                if (holding_write[holding_byte])
                    holding[8 * holding_byte +: 8] <= write_data;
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
    wire snapshot_request = act_now && ((write && is_snapshot) || (!write && address == 8'h20));

    status_crossing #(
        .WIDTH(256)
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

    // indirect access fields; the leaf store reads them while acc_req is high
    wire [15:0] wdata_write = is_wdata ? 16'h0001 << address[3:0] : 16'h0000;
    integer wdata_byte;

    // one gate for the fields, which keep their own enables
    wire field_write = write_ok && (is_lane || is_cmd || is_addr || is_wdata);
    wire field_gate_enable = !ring_rst_n || field_write;
    wire field_clk;

    bmrx_clock_gate u_field_gate (
        .clk(ring_clk),
        .enable(field_gate_enable),
        .test_enable(test_mode),
        .gated_clk(field_clk)
    );

    always @(posedge ring_clk) begin
        if (access_clear || (ring_rst_n && field_write))
            assert (field_gate_enable);
    end

    always @(posedge field_clk) begin
        if (access_clear) begin
            lane_q <= 3'd0;
            cmd_q <= 2'd0;
            addr_q <= 8'h00;
            wdata_q <= 128'h0;
        end else if (ring_rst_n && write_ok) begin
            if (is_lane)
                lane_q <= write_data[2:0];
            if (is_cmd)
                cmd_q <= write_data[1:0];
            if (is_addr)
                addr_q <= write_data;
            for (wdata_byte = 0; wdata_byte < 16; wdata_byte = wdata_byte + 1)
                if (wdata_write[wdata_byte])
                    wdata_q[8 * wdata_byte +: 8] <= write_data;
        end
    end

    access_crossing #(
        .WIDTH(128)
    ) u_access (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .dsp_clk(dsp_clk),
        .dsp_rst_n(dsp_rst_n),
        .start(write_ok && is_go),
        .busy(access_busy),
        .valid(access_valid),
        .clear(access_clear),
        .read_data(access_rdata),
        .acc_req(acc_req),
        .acc_done(acc_done),
        .acc_rdata(acc_rdata)
    );

    assign acc_lane = lane_q;
    assign acc_cmd = cmd_q;
    assign acc_addr = addr_q;
    assign acc_wdata = wdata_q;

endmodule
