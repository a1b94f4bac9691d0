// burst catalogue of tests/cases, written by tests/gen_cases.py
localparam LANES = 8;
localparam CATALOGUE = 12;
localparam SAMPLE_STRIDE = 16384;
localparam SYMBOL_STRIDE = 4096;
localparam NOISE_SAMPLES = 512;
localparam LEAD_SAMPLES = 8;
localparam PREAMBLE_SYMBOLS = 64;
localparam TRAINING_SYMBOLS = 256;
localparam GUARD_CYCLES = 64;

localparam WORKLOAD_A = 0;
localparam WORKLOAD_B = 1;
localparam REPEAT_FIRST = 2;
localparam REPEAT_SECOND = 3;
localparam SHORT_C = 4;
localparam SHORT_D = 5;
localparam MISSED = 6;
localparam SINGLE = 7;
localparam WEAK = 8;
localparam STRONG = 9;
localparam RISING = 10;
localparam OFFSET = 11;

// the lane's default; the benches never override it
localparam EQ_TAPS = 3;

localparam PLAYS = 160;
localparam EXPECTS = 32;

reg [23:0] case_samples [0:LANES*SAMPLE_STRIDE-1];
reg [3:0]  case_symbols [0:LANES*SYMBOL_STRIDE-1];
reg [63:0] case_bursts [0:LANES*CATALOGUE-1];

integer errors;
integer case_index;

// catalogue that each lane plays, its own unless a run says otherwise
integer data_lane [0:LANES-1];

initial begin
    for (case_index = 0; case_index < LANES; case_index = case_index + 1)
        data_lane[case_index] = case_index;
end

task load_cases;
    begin
        for (case_index = 0; case_index < LANES * SAMPLE_STRIDE; case_index = case_index + 1)
            case_samples[case_index] = 24'd0;
        for (case_index = 0; case_index < LANES * SYMBOL_STRIDE; case_index = case_index + 1)
            case_symbols[case_index] = 4'd0;
        $readmemh("tests/cases/bursts.hex", case_bursts);
        $readmemh("tests/cases/lane0_samples.hex", case_samples, 0 * SAMPLE_STRIDE);
        $readmemh("tests/cases/lane1_samples.hex", case_samples, 1 * SAMPLE_STRIDE);
        $readmemh("tests/cases/lane2_samples.hex", case_samples, 2 * SAMPLE_STRIDE);
        $readmemh("tests/cases/lane3_samples.hex", case_samples, 3 * SAMPLE_STRIDE);
        $readmemh("tests/cases/lane4_samples.hex", case_samples, 4 * SAMPLE_STRIDE);
        $readmemh("tests/cases/lane5_samples.hex", case_samples, 5 * SAMPLE_STRIDE);
        $readmemh("tests/cases/lane6_samples.hex", case_samples, 6 * SAMPLE_STRIDE);
        $readmemh("tests/cases/lane7_samples.hex", case_samples, 7 * SAMPLE_STRIDE);
        $readmemh("tests/cases/lane0_symbols.hex", case_symbols, 0 * SYMBOL_STRIDE);
        $readmemh("tests/cases/lane1_symbols.hex", case_symbols, 1 * SYMBOL_STRIDE);
        $readmemh("tests/cases/lane2_symbols.hex", case_symbols, 2 * SYMBOL_STRIDE);
        $readmemh("tests/cases/lane3_symbols.hex", case_symbols, 3 * SYMBOL_STRIDE);
        $readmemh("tests/cases/lane4_symbols.hex", case_symbols, 4 * SYMBOL_STRIDE);
        $readmemh("tests/cases/lane5_symbols.hex", case_symbols, 5 * SYMBOL_STRIDE);
        $readmemh("tests/cases/lane6_symbols.hex", case_symbols, 6 * SYMBOL_STRIDE);
        $readmemh("tests/cases/lane7_symbols.hex", case_symbols, 7 * SYMBOL_STRIDE);
        if (case_bursts[0][63:61] !== 3'd0 || case_bursts[LANES*CATALOGUE-1][63:61] !== 3'd7) begin
            $display("BENCH FAIL tests/cases/bursts.hex not read, run from the project root");
            $finish;
        end
    end
endtask

// catalogue fields
function [5:0] burst_leaf(input integer lane, input integer burst);
    reg [63:0] word;
    begin
        word = case_bursts[data_lane[lane] * CATALOGUE + burst];
        burst_leaf = word[59:54];
    end
endfunction

function [11:0] burst_length(input integer lane, input integer burst);
    reg [63:0] word;
    begin
        word = case_bursts[data_lane[lane] * CATALOGUE + burst];
        burst_length = word[53:42];
    end
endfunction

function burst_is_noise(input integer lane, input integer burst);
    reg [63:0] word;
    begin
        word = case_bursts[data_lane[lane] * CATALOGUE + burst];
        burst_is_noise = word[60];
    end
endfunction

// samples from LEAD_SAMPLES to the on-time sample of the first preamble symbol
function integer burst_on_time(input integer lane, input integer burst);
    reg [63:0] word;
    begin
        word = case_bursts[data_lane[lane] * CATALOGUE + burst];
        burst_on_time = word[41:40];
    end
endfunction

function integer burst_sample_offset(input integer lane, input integer burst);
    reg [63:0] word;
    begin
        word = case_bursts[data_lane[lane] * CATALOGUE + burst];
        burst_sample_offset = word[39:20];
    end
endfunction

function integer burst_symbol_offset(input integer lane, input integer burst);
    reg [63:0] word;
    begin
        word = case_bursts[data_lane[lane] * CATALOGUE + burst];
        burst_symbol_offset = word[19:0];
    end
endfunction

function integer block_samples(input integer length);
    begin
        block_samples = 2 * LEAD_SAMPLES + 2 * (PREAMBLE_SYMBOLS + TRAINING_SYMBOLS + length);
    end
endfunction

function integer slot_cycles(input integer length);
    begin
        slot_cycles = 2 * (32 + PREAMBLE_SYMBOLS + TRAINING_SYMBOLS + length);
    end
endfunction

// xorshift generator, the same sequence in every simulator
reg [31:0] random_state;

function [31:0] random_next(input [31:0] state);
    reg [31:0] value;
    begin
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_next = value;
    end
endfunction

task random_below(input integer limit, output integer value);
    begin
        random_state = random_next(random_state);
        value = (limit <= 1) ? 0 : (random_state % limit);
    end
endtask

// taps from EQ_TAPS to 5 of every filter are stored as zero
function unused_taps_zero(input [127:0] word, input integer index);
    integer slot;
    integer tap;
    reg zero;
    begin
        zero = 1'b1;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            tap = 8 * index + slot;
            if (tap % 6 >= EQ_TAPS && word[16*slot +: 16] !== 16'd0)
                zero = 1'b0;
        end
        unused_taps_zero = zero;
    end
endfunction

// a leaf arrives at the same place in each of its slots, give or take one sample
function integer leaf_offset(input integer lane, input integer leaf, input integer first, input integer span);
    begin
        leaf_offset = first + ((lane * 37 + leaf * 11) % span);
    end
endfunction

// sample players, one schedule of blocks for each lane
integer play_start [0:LANES*PLAYS-1];
integer play_burst [0:LANES*PLAYS-1];
integer play_count [0:LANES-1];
integer play_next [0:LANES-1];
integer play_address [0:LANES-1];
integer play_end [0:LANES-1];
integer noise_address [0:LANES-1];
integer noise_restart [0:LANES-1];
integer noise_restart_at [0:LANES-1];

task players_clear;
    integer lane;
    begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            play_count[lane] = 0;
            play_next[lane] = 0;
            play_address[lane] = 0;
            play_end[lane] = 0;
            noise_address[lane] = lane * 61;
            noise_restart[lane] = 0;
            noise_restart_at[lane] = -1;
            data_lane[lane] = lane;
        end
    end
endtask

// the block's first preamble symbol is driven at cycle start + LEAD_SAMPLES
task play(input integer lane, input integer burst, input integer start);
    begin
        if (play_count[lane] >= PLAYS) begin
            $display("ERROR bench: too many blocks for lane %0d", lane);
            errors = errors + 1;
        end else begin
            play_start[lane * PLAYS + play_count[lane]] = start;
            play_burst[lane * PLAYS + play_count[lane]] = burst;
            play_count[lane] = play_count[lane] + 1;
        end
    end
endtask

// drop the block playing and every block that has not started yet
task players_stop(input integer lane);
    begin
        play_count[lane] = play_next[lane];
        play_end[lane] = play_address[lane];
    end
endtask

// a block due to start cuts short the one still playing
task next_sample(input integer lane, input integer now, output [23:0] word);
    integer entry;
    begin
        if (now == noise_restart_at[lane])
            noise_address[lane] = noise_restart[lane];
        if (play_next[lane] < play_count[lane] && play_start[lane * PLAYS + play_next[lane]] <= now) begin
            entry = lane * PLAYS + play_next[lane];
            play_address[lane] = burst_sample_offset(lane, play_burst[entry]);
            play_end[lane] = play_address[lane] + block_samples(burst_length(lane, play_burst[entry]));
            if (play_start[entry] != now) begin
                $display("ERROR bench: lane %0d block scheduled at %0d starts at %0d", lane, play_start[entry], now);
                errors = errors + 1;
            end
            play_next[lane] = play_next[lane] + 1;
        end
        if (play_address[lane] < play_end[lane]) begin
            word = case_samples[data_lane[lane] * SAMPLE_STRIDE + play_address[lane]];
            play_address[lane] = play_address[lane] + 1;
        end else begin
            word = case_samples[data_lane[lane] * SAMPLE_STRIDE + noise_address[lane]];
            noise_address[lane] = (noise_address[lane] + 1) % NOISE_SAMPLES;
        end
    end
endtask

// scoreboard: the bursts that each lane must put out, in order
integer expect_burst [0:LANES*EXPECTS-1];
integer expect_leaf [0:LANES*EXPECTS-1];
integer expect_fail [0:LANES*EXPECTS-1];
integer expect_head [0:LANES-1];
integer expect_tail [0:LANES-1];
integer symbol_index [0:LANES-1];
integer beat_cycle [0:LANES-1];
integer bursts_done [0:LANES-1];
integer beats_seen [0:LANES-1];
integer wrong_symbols;

task scoreboard_clear;
    integer lane;
    begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            expect_head[lane] = 0;
            expect_tail[lane] = 0;
            symbol_index[lane] = 0;
            beat_cycle[lane] = 0;
            bursts_done[lane] = 0;
            beats_seen[lane] = 0;
        end
        wrong_symbols = 0;
    end
endtask

// fail 1 expects the single error beat of a failed burst, and fail 2 either that beat or the payload
task expect_output(input integer lane, input integer burst, input integer leaf, input integer fail);
    integer entry;
    begin
        if (expect_tail[lane] - expect_head[lane] >= EXPECTS) begin
            $display("ERROR bench: scoreboard of lane %0d full", lane);
            errors = errors + 1;
        end else begin
            entry = lane * EXPECTS + (expect_tail[lane] % EXPECTS);
            expect_burst[entry] = burst;
            expect_leaf[entry] = leaf;
            expect_fail[entry] = fail;
            expect_tail[lane] = expect_tail[lane] + 1;
        end
    end
endtask

// forget the bursts a reset has cut
task scoreboard_cut(input integer lane);
    begin
        expect_head[lane] = expect_tail[lane];
        symbol_index[lane] = 0;
    end
endtask

function integer outstanding(input integer lane);
    begin
        outstanding = expect_tail[lane] - expect_head[lane];
    end
endfunction

function integer all_outstanding(input integer first_lane);
    integer lane;
    integer total;
    begin
        total = 0;
        for (lane = first_lane; lane < LANES; lane = lane + 1)
            total = total + outstanding(lane);
        all_outstanding = total;
    end
endfunction

task check_beat(input integer lane, input integer now, input [3:0] data, input [5:0] leaf,
                input first, input last, input error);
    integer entry;
    integer length;
    integer expected_data;
    begin
        beats_seen[lane] = beats_seen[lane] + 1;

        // a new burst while one is still open: the open one lost its end
        if (outstanding(lane) > 0 && symbol_index[lane] > 0 && first === 1'b1) begin
            entry = lane * EXPECTS + (expect_head[lane] % EXPECTS);
            $display("ERROR lane %0d cycle %0d: burst of leaf %0d ended after %0d of %0d symbols", lane, now,
                     expect_leaf[entry], symbol_index[lane], burst_length(lane, expect_burst[entry]));
            errors = errors + 1;
            symbol_index[lane] = 0;
            expect_head[lane] = expect_head[lane] + 1;
            bursts_done[lane] = bursts_done[lane] + 1;
        end

        if (outstanding(lane) == 0) begin
            $display("ERROR lane %0d cycle %0d: beat with no burst expected (data %h leaf %0d first %b last %b error %b)",
                     lane, now, data, leaf, first, last, error);
            errors = errors + 1;
        end else begin
            entry = lane * EXPECTS + (expect_head[lane] % EXPECTS);
            length = burst_length(lane, expect_burst[entry]);
            if (leaf !== expect_leaf[entry][5:0]) begin
                $display("ERROR lane %0d cycle %0d: leaf %0d, expected %0d", lane, now, leaf, expect_leaf[entry]);
                errors = errors + 1;
            end
            if (expect_fail[entry] == 1 || (expect_fail[entry] == 2 && symbol_index[lane] == 0 && error === 1'b1)) begin
                if (first !== 1'b1 || last !== 1'b1 || error !== 1'b1 || data !== 4'd0) begin
                    $display("ERROR lane %0d cycle %0d: failed burst beat has first %b last %b error %b data %h, expected 1 1 1 0",
                             lane, now, first, last, error, data);
                    errors = errors + 1;
                end
                expect_head[lane] = expect_head[lane] + 1;
                bursts_done[lane] = bursts_done[lane] + 1;
            end else begin
                expected_data = case_symbols[data_lane[lane] * SYMBOL_STRIDE + burst_symbol_offset(lane, expect_burst[entry]) + symbol_index[lane]];
                if (error !== 1'b0) begin
                    $display("ERROR lane %0d cycle %0d: sym_error on payload symbol %0d of leaf %0d", lane, now, symbol_index[lane], leaf);
                    errors = errors + 1;
                end
                if (first !== (symbol_index[lane] == 0) || last !== (symbol_index[lane] == length - 1)) begin
                    $display("ERROR lane %0d cycle %0d: symbol %0d of %0d has first %b last %b", lane, now,
                             symbol_index[lane], length, first, last);
                    errors = errors + 1;
                end
                if (data !== expected_data[3:0]) begin
                    wrong_symbols = wrong_symbols + 1;
                    if (wrong_symbols <= 8) begin
                        $display("ERROR lane %0d cycle %0d: symbol %0d of leaf %0d is %h, expected %h", lane, now,
                                 symbol_index[lane], leaf, data, expected_data[3:0]);
                    end
                    errors = errors + 1;
                end
                if (symbol_index[lane] > 0 && now - beat_cycle[lane] != 2) begin
                    $display("ERROR lane %0d cycle %0d: symbol %0d came %0d cycles after the one before, expected 2",
                             lane, now, symbol_index[lane], now - beat_cycle[lane]);
                    errors = errors + 1;
                end
                beat_cycle[lane] = now;
                if (symbol_index[lane] == length - 1 || last === 1'b1) begin
                    symbol_index[lane] = 0;
                    expect_head[lane] = expect_head[lane] + 1;
                    bursts_done[lane] = bursts_done[lane] + 1;
                end else begin
                    symbol_index[lane] = symbol_index[lane] + 1;
                end
            end
        end
    end
endtask
