// Sheetra-SBP top-level testbench

`timescale 1ns/1ps

module sheetra_tb;

    // Register map
    localparam logic [7:0] REG_ID              = 8'h00;
    localparam logic [7:0] REG_CONTROL         = 8'h01;
    localparam logic [7:0] REG_STATUS          = 8'h02;
    localparam logic [7:0] REG_WATCHDOG        = 8'h03;
    localparam logic [7:0] REG_CARRIER_BASE    = 8'h04;
    localparam logic [7:0] REG_CARRIER_STEP    = 8'h05;
    localparam logic [7:0] REG_RESULT_ADDR     = 8'h06;
    localparam logic [7:0] REG_RESULT_LO       = 8'h07;
    localparam logic [7:0] REG_RESULT_HI       = 8'h08;
    localparam logic [7:0] REG_CANCEL_POWER    = 8'h09;
    localparam logic [7:0] REG_CANCEL_RESIDUAL = 8'h0A;
    localparam logic [7:0] REG_JOB             = 8'h10;

    // CONTROL commands
    localparam logic [31:0] CMD_START      = 32'h1;
    localparam logic [31:0] CMD_ABORT      = 32'h2;
    localparam logic [31:0] CMD_CORE_RESET = 32'h4;
    localparam logic [31:0] CMD_MBIST      = 32'h8;

    // STATUS fields
    localparam logic [31:0] ST_BUSY            = 32'h001;
    localparam logic [31:0] ST_DONE            = 32'h002;
    localparam logic [31:0] ST_ERR_WATCHDOG    = 32'h004;
    localparam logic [31:0] ST_ERR_LIST_WRITE  = 32'h008;
    localparam logic [31:0] ST_ERR_START       = 32'h010;
    localparam logic [31:0] ST_ERR_MBIST_START = 32'h020;
    localparam logic [31:0] ST_ERR_JOB         = 32'h040;
    localparam logic [31:0] ST_ERR_RESULT_READ = 32'h080;
    localparam logic [31:0] ST_ABORTED         = 32'h100;
    localparam logic [31:0] ST_MBIST_DONE      = 32'h200;
    localparam logic [31:0] ST_MBIST_FAIL      = 32'h400;
    localparam logic [31:0] ST_MBIST_RUNNING   = 32'h800;
    localparam logic [31:0] ST_FLAGS           = 32'h7FE;
    localparam logic [31:0] ST_STATE           = 32'hFFF;

    // Reset values and fixed figures
    localparam logic [31:0] WATCHDOG_RESET = 32'd32768;
    localparam logic [23:0] ID_CODE        = 24'h534203;
    localparam int          SAMPLES        = 16384;
    localparam int          CODE_SAMPLES   = 4092;
    localparam real         FE_NOMINAL_NS  = 244.38;

    // A clean code at amplitude 1 on both rails and zero carrier gives MI = 4, MQ = 2 per sample,
    // so CI = 16368, CQ = 8184 per millisecond and POW = (4 * (16368^2 + 8184^2)) >> 12.
    localparam logic [19:0] PEAK_POWER = 20'd327040;

    // Pins
    logic       clk       = 1'b0;
    logic       rst_n     = 1'b1;
    logic       test_mode = 1'b0;
    logic       scan_en   = 1'b0;
    logic [3:0] scan_in   = 4'h0;
    wire  [3:0] scan_out;
    logic       fe_clk    = 1'b0;
    logic [1:0] fe_i      = 2'b00;
    logic [1:0] fe_q      = 2'b00;
    wire        fe_en;
    logic       spi_sck   = 1'b0;
    logic       spi_cs_n  = 1'b1;
    logic       spi_mosi  = 1'b0;
    wire        spi_miso;
    wire        irq;
    wire        busy;

    sheetra_chip dut (
        .fe_clk   (fe_clk),
        .fe_i     (fe_i),
        .fe_q     (fe_q),
        .fe_en    (fe_en),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .irq      (irq),
        .busy     (busy),
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // Core clock
    real    clk_period = 8.333;
    real    clk_nominal = 8.333;
    longint cycle = 0;

    initial begin
        if ($value$plusargs("period_ns=%f", clk_nominal)) clk_period = clk_nominal;
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    always @(posedge clk) cycle <= cycle + 1;

    // Busy edges
    longint  busy_rise_cycle = -1;
    longint  busy_fall_cycle = -1;
    realtime busy_fall_ns = 0;

    always @(posedge busy) busy_rise_cycle = cycle;

    always @(negedge busy) begin
        busy_fall_cycle = cycle;
        busy_fall_ns = $realtime;
    end

    // Verdict and progress
    string test_name = "";
    int    failures = 0;
    int    checks = 0;
    real   watchdog_ns = 0.0;

    task automatic note(input string what);
        $display("[%s] %9.3f us  %s", test_name, $realtime / 1000.0, what);
    endtask

    bit stopped = 1'b0;

    // Print nothing once stopped, since Verilator ends the time step after $finish
    task automatic fail(input string what);
        if (stopped) return;
        failures++;
        $display("BENCH FAIL [%s] at %0.1f ns: %s", test_name, $realtime, what);
        if (failures >= 8) begin
            $display("BENCH FAIL [%s] stopped after %0d failed checks", test_name, failures);
            stopped = 1'b1;
            $finish;
        end
    endtask

    task automatic fatal(input string what);
        if (stopped) return;
        $display("BENCH FAIL [%s] at %0.1f ns: %s", test_name, $realtime, what);
        stopped = 1'b1;
        $finish;
    endtask

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) fail(what);
    endtask

    task automatic expect_word(input string what, input logic [31:0] got, input logic [31:0] want,
                               input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] differ;
        differ = (got ^ want) & mask;
        checks++;
        if (differ != 0)
            fail($sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h (bits 0x%08h differ)",
                           what, got, want, mask, differ));
    endtask

    task automatic expect_quiet(input string when);
        checks++;
        if (busy !== 1'b0 || irq !== 1'b0 || fe_en !== 1'b0)
            fail($sformatf("busy %b, irq %b, fe_en %b %s, all must be low", busy, irq, fe_en, when));
    endtask

    initial begin
        wait (watchdog_ns > 0.0);
        #(watchdog_ns);
        fatal($sformatf("watchdog: the run did not finish within %0.0f us", watchdog_ns / 1000.0));
    end

    // SPI host, mode 0 at 10 MHz
    localparam real SPI_HALF_NS   = 50.0;
    localparam real SPI_LAUNCH_NS = 10.0;
    localparam real SPI_GAP_NS    = 100.0;

    realtime word_end_ns[$];
    real     cs_hold_ns = 0.0;

    task automatic spi_frame(input logic [31:0] tx[$], input int bits, output logic [31:0] rx[$]);
        logic [31:0] shift_in;
        int          word;
        shift_in = '0;
        rx = {};
        word_end_ns = {};

        // Open the frame with bit 31 of word 0 on MOSI
        spi_mosi = (tx.size() > 0) ? tx[0][31] : 1'b0;
        spi_cs_n = 1'b0;
        #(SPI_HALF_NS);

        for (int b = 0; b < bits; b++) begin
            spi_sck = 1'b1;
            shift_in = {shift_in[30:0], spi_miso};
            if (b % 32 == 31) begin
                rx.push_back(shift_in);
                word_end_ns.push_back($realtime);
            end
            #(SPI_HALF_NS);
            spi_sck = 1'b0;
            #(SPI_LAUNCH_NS);
            word = (b + 1) / 32;
            spi_mosi = (word < tx.size()) ? tx[word][31 - (b + 1) % 32] : 1'b0;
            #(SPI_HALF_NS - SPI_LAUNCH_NS);
        end

        // Close the frame and hold chip select high for the minimum gap
        #(cs_hold_ns);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #5;
        checks++;
        if (spi_miso !== 1'b0) fail("spi_miso is not low with spi_cs_n high");
        #(SPI_GAP_NS - 5.0);
    endtask

    task automatic reg_write_list(input logic [7:0] address, input logic [31:0] data[$]);
        logic [31:0] tx[$];
        logic [31:0] rx[$];
        tx = {32'h8000_0000 | 32'(address)};
        foreach (data[i]) tx.push_back(data[i]);
        fork
            spi_frame(tx, 32 * tx.size(), rx);
        join
        foreach (rx[i]) begin
            checks++;
            if (rx[i] != 0) fail($sformatf("spi_miso bits 0x%08h in word %0d of a write frame", rx[i], i));
        end
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        reg_write_list(address, {data});
    endtask

    task automatic reg_read_list(input logic [7:0] address, input int count, output logic [31:0] data[$]);
        logic [31:0] tx[$];
        logic [31:0] rx[$];
        tx = {32'(address)};
        for (int i = 0; i <= count; i++) tx.push_back($urandom());
        fork
            spi_frame(tx, 32 * tx.size(), rx);
        join
        checks++;
        if (rx[0] != 0 || rx[1] != 0)
            fail($sformatf("spi_miso not low in the command (0x%08h) or turnaround (0x%08h) word", rx[0], rx[1]));
        data = rx[2:$];
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
        logic [31:0] words[$];
        reg_read_list(address, 1, words);
        data = words[0];
    endtask

    task automatic expect_reg(input logic [7:0] address, input logic [31:0] want,
                              input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] value;
        reg_read(address, value);
        expect_word($sformatf("register 0x%02h", address), value, want, mask);
    endtask

    task automatic read_status(output logic [31:0] value);
        reg_read(REG_STATUS, value);
    endtask

    task automatic expect_status(input string when, input logic [31:0] want, input logic [31:0] mask = ST_STATE);
        logic [31:0] value;
        read_status(value);
        expect_word($sformatf("STATUS %s", when), value, want, mask);
    endtask

    task automatic clear_flags();
        reg_write(REG_STATUS, ST_FLAGS);
    endtask

    // Job entries
    function automatic logic [63:0] job_capture(input int settle);
        return {2'b01, 38'd0, 24'(settle)};
    endfunction

    function automatic logic [63:0] job_search(input int passes, input int phase, input int bin_count,
                                               input int first_bin, input logic [31:0] mask);
        return {2'b10, 9'(passes), 12'(phase), 5'(bin_count), 4'(first_bin), mask};
    endfunction

    function automatic logic [63:0] job_cancel(input int prn, input int bin, input int phase);
        return {2'b11, 41'd0, 12'(phase), 4'(bin), 5'(prn - 1)};
    endfunction

    task automatic load_jobs(input logic [63:0] jobs[$]);
        logic [31:0] words[$];
        foreach (jobs[i]) begin
            words.push_back(jobs[i][31:0]);
            words.push_back(jobs[i][63:32]);
        end
        if (jobs.size() < 16) begin
            words.push_back(32'h0);
            words.push_back(32'h0);
        end
        reg_write_list(REG_JOB, words);
    endtask

    task automatic wait_irq(input longint limit, input string what);
        longint start;
        start = cycle;
        while (irq !== 1'b1) begin
            if (cycle - start > limit) fatal($sformatf("no irq within %0d clk cycles %s", limit, what));
            @(posedge clk);
        end
    endtask

    task automatic wait_busy_low(input longint limit, input string what);
        longint start;
        start = cycle;
        while (busy !== 1'b0) begin
            if (cycle - start > limit) fatal($sformatf("busy still high after %0d clk cycles %s", limit, what));
            @(posedge clk);
        end
    endtask

    task automatic run_list(input longint limit, input logic [31:0] want, input string what);
        reg_write(REG_CONTROL, CMD_START);
        wait_irq(limit, what);
        wait_busy_low(64, what);
        expect_status(what, want, 32'hFFFF_0FFF);
        clear_flags();
    endtask

    // Results entries
    task automatic read_entry(input int address, output logic [63:0] entry);
        logic [31:0] words[$];
        reg_write(REG_RESULT_ADDR, 32'(address));
        reg_read_list(REG_RESULT_LO, 2, words);
        entry = {words[1], words[0]};
    endtask

    task automatic expect_copy_kept(input logic [63:0] copy);
        logic [31:0] words[$];
        reg_read_list(REG_RESULT_LO, 2, words);
        checks++;
        if ({words[1], words[0]} != copy)
            fail($sformatf("result copy 0x%08h%08h after a refused RESULT_ADDR write, 0x%016h before", words[1],
                           words[0], copy));
    endtask

    function automatic int entry_address(input int prn, input int bin);
        return (prn - 1) * 16 + bin;
    endfunction

    function automatic int phase_distance(input int a, input int b);
        int d;
        d = (a > b) ? a - b : b - a;
        return (d < CODE_SAMPLES - d) ? d : CODE_SAMPLES - d;
    endfunction

    task automatic expect_peak(input string what, input logic [63:0] entry, input int phase);
        checks++;
        if (entry[63:44] != PEAK_POWER || entry[43:32] != 12'(phase))
            fail($sformatf("%s: best (%0d, %0d), expected (%0d, %0d)", what, entry[63:44], entry[43:32],
                           PEAK_POWER, phase));
        checks++;
        if (entry[31:12] > PEAK_POWER / 8 || (entry[31:12] != 0 && phase_distance(entry[11:0], phase) <= 4))
            fail($sformatf("%s: second (%0d, %0d) is too strong or too close to the peak", what, entry[31:12],
                           entry[11:0]));
    endtask

    // Front-end samples and C/A code
    logic [3:0] samples[SAMPLES];
    bit         chips[1023];

    task automatic make_code(input int prn);
        bit [10:1] g1;
        bit [10:1] g2;
        int        tap_a;
        int        tap_b;
        g1 = '1;
        g2 = '1;

        // Select the G2 phase taps of the PRNs used here
        case (prn)
            1:       begin tap_a = 2; tap_b = 6; end
            3:       begin tap_a = 4; tap_b = 8; end
            12:      begin tap_a = 5; tap_b = 6; end
            19:      begin tap_a = 3; tap_b = 6; end
            default: fatal($sformatf("no G2 taps for PRN %0d", prn));
        endcase

        for (int m = 0; m < 1023; m++) begin
            chips[m] = g1[10] ^ g2[tap_a] ^ g2[tap_b];
            g1 = {g1[9:1], g1[3] ^ g1[10]};
            g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
        end
    endtask

    task automatic make_signal(input int prn, input int phase);
        int chip;
        make_code(prn);
        for (int s = 0; s < SAMPLES; s++) begin
            chip = (((s - phase) % CODE_SAMPLES) + CODE_SAMPLES) % CODE_SAMPLES / 4;
            samples[s] = chips[chip] ? 4'hA : 4'h0;
        end
    endtask

    // Front-end driver
    int      fe_edges = 0;
    realtime fe_start_ns = 0;

    function automatic real fast_fe_ns();
        real period;
        period = 66.0;
        while (period < 8.0 * clk_nominal) period = period + 1.0;
        return period;
    endfunction

    task automatic fe_drive(input real period, input int hold, input int stop_edges, input bit figures);
        realtime fall_ns;
        real     launch;
        launch = (period / 4.0 < 20.0) ? period / 4.0 : 20.0;
        fe_edges = 0;
        wait (fe_en === 1'b1);
        repeat (hold) @(posedge clk);
        if (fe_en !== 1'b1) begin
            note("front end: fe_en fell during the hold");
            return;
        end
        fe_start_ns = $realtime;
        note($sformatf("front end: fe_clk starts at %0.2f ns", period));

        // Drive sample s so that rising edge s + 3 samples it
        while (fe_en === 1'b1 && (stop_edges == 0 || fe_edges < stop_edges)) begin
            fe_clk = 1'b1;
            fe_edges++;
            #(launch);
            {fe_q, fe_i} = (fe_edges >= 2 && fe_edges - 2 < SAMPLES) ? samples[fe_edges - 2] : 4'h0;
            #(period / 2.0 - launch);
            fe_clk = 1'b0;
            #(period / 2.0);
        end
        note($sformatf("front end: fe_clk stops after %0d edges", fe_edges));

        if (figures) begin
            wait (fe_en === 1'b0);
            fall_ns = $realtime;
            $display("FIGURE capture_start_ns %0.1f", fe_start_ns + 10000.0);
            $display("FIGURE capture_end_ns %0.1f", fall_ns - 10000.0);
        end
    endtask

    // Power-up reset, falling after time zero so that every asynchronous reset sees an edge
    task automatic power_up(input real low_ns);
        #1;
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        #1;
    endtask

    int unsigned lanes = 8;

    task automatic read_id();
        logic [31:0] id;
        reg_read(REG_ID, id);
        expect_word("ID", id, {ID_CODE, 8'h00}, 32'hFFFF_FF00);
        lanes = id[7:0];
        check(lanes >= 6 && lanes <= 10, $sformatf("ID reports LANES = %0d", lanes));
        note($sformatf("ID 0x%08h, LANES %0d", id, lanes));
    endtask

    // Case scripts
    logic [7:0]  sample_lines[SAMPLES];
    logic [47:0] script[4096];

    task automatic load_case(input string name);
        string folder;
        string files[2] = '{"samples.hex", "script.hex"};
        int    handle;
        // Take the case folder from +cases= when a patched copy of the design has its own cases
        folder = "tests/cases/";
        void'($value$plusargs("cases=%s", folder));
        folder = {folder, name, "/"};

        // Refuse a missing case before $readmemh sees it
        foreach (files[i]) begin
            handle = $fopen({folder, files[i]}, "r");
            if (handle == 0) begin
                fatal({"cannot open ", folder, files[i]});
                return;
            end
            $fclose(handle);
        end

        // Fill with values that no line can hold, to catch short files
        foreach (sample_lines[s]) sample_lines[s] = 8'hFF;
        foreach (script[i]) script[i] = 48'hFFFF_FFFF_FFFF;
        $readmemh({folder, "samples.hex"}, sample_lines);
        $readmemh({folder, "script.hex"}, script);
        foreach (sample_lines[s]) begin
            if (sample_lines[s] > 8'h0F) begin
                fatal($sformatf("%ssamples.hex line %0d is missing or wide", folder, s));
                return;
            end
            samples[s] = sample_lines[s][3:0];
        end
    endtask

    task automatic run_case(input string name);
        logic [3:0]  op;
        logic [11:0] arg;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] expect_hi;
        logic [31:0] words[$];
        int          timed_passes;
        longint      busy_cycles;
        int          first_passes = 0;
        longint      first_cycles = 0;
        bit          pass_figure = 1'b0;
        bit          cancel_figure = 1'b0;
        bit          idle_figure = 1'b0;
        bit          fe_first = 1'b1;
        int          line;
        int          lists = 0;
        int          entries = 0;
        realtime     stop_ns;
        real         period;

        load_case(name);
        note($sformatf("running case %s", name));
        expect_hi = '0;
        line = 0;

        while (!stopped) begin
            if (line >= 4096) fatal("script has no end line");
            op = script[line][47:44];
            arg = script[line][43:32];
            data = script[line][31:0];
            case (op)
                4'd0: begin
                    note($sformatf("script ends at line %0d after %0d lists and %0d entries", line, lists, entries));
                    check(lists > 0, "script ran no job list");
                    return;
                end

                // Register write
                4'd1: reg_write(arg[7:0], data);

                // Run the list and check its flags
                4'd2: begin
                    lists++;
                    busy_rise_cycle = -1;
                    reg_write(REG_CONTROL, CMD_START);
                    wait_irq(longint'(arg) * 4096, $sformatf("for the list of script line %0d", line));
                    wait_busy_low(64, $sformatf("after irq of script line %0d", line));
                    check(busy_rise_cycle >= 0, $sformatf("busy never rose for the list of script line %0d", line));
                    busy_cycles = busy_fall_cycle - busy_rise_cycle;
                    read_status(value);
                    expect_word($sformatf("STATUS after the list of script line %0d", line), value, data & 32'h7FF,
                                32'h7FF);
                    note($sformatf("list %0d done in %0d cycles, STATUS 0x%08h", lists, busy_cycles, value));

                    // Time lists of known pass count
                    timed_passes = int'(data[30:16]);
                    if (timed_passes != 0 && !pass_figure) begin
                        if (first_passes == 0) begin
                            first_passes = timed_passes;
                            first_cycles = busy_cycles;
                        end else if (timed_passes != first_passes) begin
                            $display("FIGURE pass_cycles %0.2f",
                                     real'(busy_cycles - first_cycles) / real'(timed_passes - first_passes));
                            pass_figure = 1'b1;
                        end
                    end

                    // Place the power window inside the CANCEL pass
                    if (data[31] && !cancel_figure) begin
                        $display("FIGURE cancel_start_ns %0.1f", busy_fall_ns - 1024.0 * clk_period);
                        $display("FIGURE cancel_end_ns %0.1f", busy_fall_ns - 576.0 * clk_period);
                        $display("FIGURE cancel_b_start_ns %0.1f", busy_fall_ns - 512.0 * clk_period);
                        $display("FIGURE cancel_b_end_ns %0.1f", busy_fall_ns - 64.0 * clk_period);
                        cancel_figure = 1'b1;
                    end
                    clear_flags();
                end

                4'd3: expect_hi = data;

                // Results entry
                4'd4: begin
                    entries++;
                    reg_write(REG_RESULT_ADDR, {23'd0, arg[8:0]});
                    reg_read_list(REG_RESULT_LO, 2, words);
                    expect_word($sformatf("RESULT_LO of entry %0d (script line %0d)", arg[8:0], line), words[0], data);
                    expect_word($sformatf("RESULT_HI of entry %0d (script line %0d)", arg[8:0], line), words[1],
                                expect_hi);
                end

                // Register read
                4'd5: begin
                    reg_read(arg[7:0], value);
                    expect_word($sformatf("register 0x%02h (script line %0d)", arg[7:0], line), value, data);
                end

                // Front end for the next capture
                4'd6: begin
                    period = (arg == 0) ? FE_NOMINAL_NS : real'(arg);
                    if (period < 8.0 * clk_period) begin
                        note($sformatf("fe_clk of %0.1f ns is faster than clk / 8, using %0.1f ns", period,
                                       fast_fe_ns()));
                        period = fast_fe_ns();
                    end
                    fork
                        fe_drive(period, int'(data), 0, fe_first);
                    join_none
                    fe_first = 1'b0;
                end

                // Idle polling
                4'd7: begin
                    if (!idle_figure) $display("FIGURE idle_start_ns %0.1f", $realtime);
                    stop_ns = $realtime + real'(data) * 1000.0;
                    while ($realtime < stop_ns) read_status(value);
                    if (!idle_figure) $display("FIGURE idle_end_ns %0.1f", $realtime);
                    idle_figure = 1'b1;
                end

                4'd8: repeat (data) @(posedge clk);

                default: fatal($sformatf("script line %0d has unknown op %0d", line, op));
            endcase
            line++;
        end
    endtask

    // SPI framing
    task automatic test_spi();
        logic [31:0] words[$];
        logic [31:0] pattern[$];
        logic [31:0] tx[$];
        logic [31:0] rx[$];
        logic [31:0] value;
        logic [31:0] held;
        int          cuts[3] = '{1, 16, 31};

        read_id();

        // Check reset values in one read frame of eleven registers
        note("reading registers 0x00 to 0x0A in one frame");
        reg_read_list(REG_ID, 11, words);
        expect_word("ID", words[0], {ID_CODE, 8'(lanes)});
        expect_word("CONTROL", words[1], 32'h0);
        expect_word("STATUS after reset", words[2], 32'h0);
        expect_word("WATCHDOG after reset", words[3], WATCHDOG_RESET);
        expect_word("CARRIER_BASE after reset", words[4], 32'h0);
        expect_word("CARRIER_STEP after reset", words[5], 32'h0);

        // Send a command word alone
        note("frames of the command word alone");
        spi_frame({32'h8000_0003}, 32, rx);
        spi_frame({32'h0000_0003}, 32, rx);
        expect_reg(REG_WATCHDOG, WATCHDOG_RESET);

        // Write one-word frames back to back
        note("one-word write frames back to back");
        reg_write(REG_WATCHDOG, 32'hAAAA_AAAA);
        reg_write(REG_CARRIER_BASE, 32'h5555_5555);
        reg_write(REG_CARRIER_STEP, 32'h8000_0001);
        reg_write(REG_RESULT_ADDR, 32'h0000_01FF);
        reg_read_list(REG_WATCHDOG, 4, words);
        expect_word("WATCHDOG", words[0], 32'hAAAA_AAAA);
        expect_word("CARRIER_BASE", words[1], 32'h5555_5555);
        expect_word("CARRIER_STEP", words[2], 32'h8000_0001);
        expect_word("RESULT_ADDR", words[3], 32'h0000_01FF, 32'h0000_01FF);

        // Write one multi-word frame with the inverse patterns
        note("multi-word write frame");
        reg_write_list(REG_WATCHDOG, {32'h5555_5555, 32'hAAAA_AAAA, 32'h7FFF_FFFE, 32'h0000_00AA});
        reg_read(REG_WATCHDOG, value);
        expect_word("WATCHDOG", value, 32'h5555_5555);
        reg_read(REG_CARRIER_BASE, value);
        expect_word("CARRIER_BASE", value, 32'hAAAA_AAAA);
        reg_read(REG_CARRIER_STEP, value);
        expect_word("CARRIER_STEP", value, 32'h7FFF_FFFE);
        reg_read(REG_RESULT_ADDR, value);
        expect_word("RESULT_ADDR", value, 32'h0000_00AA, 32'h0000_01FF);

        // Walk a one and a zero through all 32 job words
        for (int pass = 0; pass < 2; pass++) begin
            note($sformatf("walking %s through the job list", pass == 0 ? "ones" : "zeros"));
            pattern = {};
            for (int k = 0; k < 32; k++) begin
                value = (32'h1 << k) | ((k % 2 == 1) ? 32'h8000_0000 >> k : 32'h0);
                pattern.push_back(pass == 0 ? value : ~value);
            end
            reg_write_list(REG_JOB, pattern);
            reg_read_list(REG_JOB, 32, words);
            foreach (pattern[k]) expect_word($sformatf("job word 0x%02h", REG_JOB + k), words[k], pattern[k]);
        end

        // Write single job words back to back
        note("eight one-word job frames back to back");
        for (int k = 0; k < 8; k++) reg_write(REG_JOB + 8'(k), 32'hC3A5_0000 | 32'(k * 32'h1111));
        reg_read_list(REG_JOB, 8, words);
        for (int k = 0; k < 8; k++) expect_word($sformatf("job word 0x%02h", REG_JOB + k), words[k],
                                                32'hC3A5_0000 | 32'(k * 32'h1111));

        // Cut frames short in mid-word
        reg_write(REG_CARRIER_BASE, 32'h0F0F_0F0F);
        foreach (cuts[i]) begin
            note($sformatf("write frame cut after %0d bits of its second data word", cuts[i]));
            value = 32'h1234_5678 ^ 32'(i * 32'h0101_0101);
            spi_frame({32'h8000_0003, value, 32'hFFFF_FFFF}, 64 + cuts[i], rx);
            reg_read_list(REG_WATCHDOG, 2, words);
            expect_word("WATCHDOG before the cut", words[0], value);
            expect_word("CARRIER_BASE cut short", words[1], 32'h0F0F_0F0F);
        end
        note("write frame cut inside its command and first word");
        spi_frame({32'h8000_0004, 32'hFFFF_FFFF}, 31, rx);
        spi_frame({32'h8000_0004, 32'hFFFF_FFFF}, 63, rx);
        expect_reg(REG_CARRIER_BASE, 32'h0F0F_0F0F);
        note("read frame cut inside its first data word");
        spi_frame({32'h0000_0004, 32'h0, 32'h0}, 80, rx);
        expect_reg(REG_CARRIER_BASE, 32'h0F0F_0F0F);

        // Leave unlisted addresses at zero
        note("unlisted addresses and wrap of the address");
        reg_write_list(8'h0B, {32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF});
        reg_write(8'h30, 32'hFFFF_FFFF);
        reg_write(8'hFF, 32'hFFFF_FFFF);
        reg_read_list(8'h0B, 5, words);
        foreach (words[k]) expect_word($sformatf("register 0x%02h", 8'h0B + k), words[k], 32'h0);
        reg_read_list(8'hFE, 3, words);
        expect_word("register 0xFE", words[0], 32'h0);
        expect_word("register 0xFF", words[1], 32'h0);
        expect_word("ID after the address wraps", words[2], {ID_CODE, 8'(lanes)});
        reg_read_list(8'h2F, 2, words);
        expect_word("JOB_HI[15]", words[0], ~((32'h1 << 31) | (32'h8000_0000 >> 31)));
        expect_word("register 0x30", words[1], 32'h0);

        // Check that MOSI is ignored after a read command
        note("read frame with random MOSI");
        reg_read(REG_WATCHDOG, held);
        tx = {32'h0000_0001};
        for (int k = 0; k < 4; k++) tx.push_back(32'h8000_0000 | $urandom());
        spi_frame(tx, 32 * tx.size(), rx);
        expect_word("CONTROL", rx[2], 32'h0);
        expect_word("STATUS", rx[3], 32'h0);
        expect_word("WATCHDOG", rx[4], held);
        expect_reg(REG_WATCHDOG, held);
        expect_reg(REG_STATUS, 32'h0);
    endtask

    // Resets
    logic [31:0] preset[3];

    task automatic randomize_registers();
        logic [31:0] jobs[$];
        for (int k = 0; k < 3; k++) preset[k] = $urandom() | 32'h0001_0000;
        reg_write_list(REG_WATCHDOG, {preset[0], preset[1], preset[2]});
        for (int k = 0; k < 4; k++) jobs.push_back($urandom());
        reg_write_list(REG_JOB + 8'h08, jobs);
    endtask

    task automatic expect_reset_values(input string when);
        logic [31:0] words[$];
        reg_read_list(REG_STATUS, 4, words);
        expect_word($sformatf("STATUS %s", when), words[0], 32'h0);
        expect_word($sformatf("WATCHDOG %s", when), words[1], WATCHDOG_RESET);
        expect_word($sformatf("CARRIER_BASE %s", when), words[2], 32'h0);
        expect_word($sformatf("CARRIER_STEP %s", when), words[3], 32'h0);
        reg_read_list(REG_JOB + 8'h08, 4, words);
        foreach (words[k]) expect_word($sformatf("job word 0x%02h %s", REG_JOB + 8 + k, when), words[k], 32'h0);
    endtask

    task automatic reset_pulse(input real low_ns);
        rst_n = 1'b0;
        #12;
        expect_quiet("12 ns into rst_n low");
        #(low_ns - 12.0);
        rst_n = 1'b1;
    endtask

    task automatic make_activity();
        // Leave DONE set, then park a CAPTURE in its settle time
        load_jobs({64'h0});
        reg_write(REG_CONTROL, CMD_START);
        wait_irq(2000, "for an empty list");
        load_jobs({job_capture(24'hFF_FFFF)});
        reg_write(REG_CONTROL, CMD_START);
        repeat (20) @(posedge clk);
        checks++;
        if (busy !== 1'b1 || irq !== 1'b1 || fe_en !== 1'b1)
            fail($sformatf("activity not set up: busy %b, irq %b, fe_en %b", busy, irq, fe_en));
    endtask

    task automatic set_clock(input real period);
        @(negedge clk);
        clk_period = period;
    endtask

    task automatic test_resets();
        logic [31:0] words[$];
        logic [31:0] rx[$];
        logic [31:0] value;
        realtime     word_end;
        int          positions[11] = '{0, 1, 15, 31, 32, 33, 63, 64, 95, 96, 127};
        bit          accepted[27];
        int          first_accepted;
        real         slow;

        // Receive a frame that starts right after the power-up rst_n of minimum length
        note("frame right after rst_n of 100 ns");
        reg_write(REG_WATCHDOG, 32'h0000_ABCD);
        expect_reg(REG_WATCHDOG, 32'h0000_ABCD);
        read_id();

        // Reset rst_n in mid-frame with a list running
        note("rst_n in mid-frame with busy, irq and fe_en high");
        randomize_registers();
        make_activity();
        fork
            spi_frame({32'h8000_0003, 32'h1111_2222, 32'h3333_4444}, 96, rx);
            begin
                #(50.0 + 40.0 * 100.0);
                reset_pulse(100.0);
                repeat (2) @(posedge clk);
                expect_quiet("2 cycles after rst_n rose");
                repeat (50) @(posedge clk);
                expect_quiet("52 cycles after rst_n rose");
            end
        join
        expect_reset_values("after rst_n in mid-frame");
        reg_write(REG_CARRIER_STEP, 32'h0BAD_F00D);
        expect_reg(REG_CARRIER_STEP, 32'h0BAD_F00D);

        // Reset the core by command in mid-traffic
        note("CORE_RESET in mid-frame with busy, irq and fe_en high");
        randomize_registers();
        make_activity();
        fork
            spi_frame({32'h8000_0001, CMD_CORE_RESET, 32'h0, 32'h0007_0001, 32'h1357_9BDF}, 160, rx);
            begin
                #(50.0 + 63.0 * 100.0);
                repeat (10) @(posedge clk);
                expect_quiet("10 cycles after the CORE_RESET word");
                repeat (6) @(posedge clk);
                expect_quiet("16 cycles after the CORE_RESET word");
                repeat (30) @(posedge clk);
                expect_quiet("46 cycles after the CORE_RESET word");
            end
        join
        reg_read_list(REG_STATUS, 4, words);
        expect_word("STATUS after CORE_RESET", words[0], 32'h0);
        expect_word("WATCHDOG written after CORE_RESET", words[1], 32'h0007_0001);
        expect_word("CARRIER_BASE written after CORE_RESET", words[2], 32'h1357_9BDF);
        expect_word("CARRIER_STEP reset by CORE_RESET", words[3], 32'h0);
        reg_read_list(REG_JOB, 2, words);
        expect_word("JOB_LO[0] after CORE_RESET", words[0], 32'h0);
        expect_word("JOB_HI[0] after CORE_RESET", words[1], 32'h0);
        repeat (4000) @(posedge clk);
        expect_reg(REG_WATCHDOG, 32'h0007_0001);
        expect_quiet("after CORE_RESET");

        // Cut a word with spi_cs_n while a list runs
        note("spi_cs_n high in mid-word while a pass runs");
        load_jobs({job_search(1, 0, 1, 0, 32'h1)});
        reg_write(REG_CARRIER_BASE, 32'h2468_ACE0);
        reg_write(REG_CONTROL, CMD_START);
        spi_frame({32'h8000_0003, 32'h0000_5A5A, 32'hFFFF_FFFF}, 64 + 17, rx);
        reg_write(REG_CARRIER_STEP, 32'h0000_0777);
        reg_read_list(REG_WATCHDOG, 3, words);
        expect_word("WATCHDOG before the cut", words[0], 32'h0000_5A5A);
        expect_word("CARRIER_BASE cut short", words[1], 32'h2468_ACE0);
        expect_word("CARRIER_STEP after the cut", words[2], 32'h0000_0777);
        wait_irq(4000, "for the pass under spi_cs_n resets");
        expect_status("after the pass", ST_DONE | 32'h0001_0000, 32'hFFFF_0FFF);
        clear_flags();

        // Apply rst_n and spi_cs_n together at their minimum lengths
        note("rst_n and spi_cs_n high together for 100 ns");
        randomize_registers();
        fork
            spi_frame({32'h8000_0003, 32'h0000_0100}, 64, rx);
            begin
                @(posedge spi_cs_n);
                rst_n = 1'b0;
                #100;
                rst_n = 1'b1;
            end
        join
        #1;
        reg_write(REG_CARRIER_BASE, 32'h7777_0001);
        reg_read_list(REG_WATCHDOG, 2, words);
        expect_word("WATCHDOG reset by rst_n", words[0], WATCHDOG_RESET);
        expect_word("CARRIER_BASE sent 1 ns after rst_n rose", words[1], 32'h7777_0001);

        // Apply CORE_RESET, spi_cs_n and rst_n together
        note("rst_n inside CORE_RESET, frame gap of 100 ns");
        randomize_registers();
        fork
            spi_frame({32'h8000_0001, CMD_CORE_RESET}, 64, rx);
            begin
                #(50.0 + 63.0 * 100.0);
                repeat (5) @(posedge clk);
                reset_pulse(100.0);
            end
        join
        reg_write(REG_CARRIER_STEP, 32'h0000_0042);
        reg_read_list(REG_WATCHDOG, 3, words);
        expect_word("WATCHDOG after both resets", words[0], WATCHDOG_RESET);
        expect_word("CARRIER_BASE after both resets", words[1], 32'h0);
        expect_word("CARRIER_STEP written after both resets", words[2], 32'h0000_0042);

        note("CORE_RESET word followed by a cut word");
        randomize_registers();
        spi_frame({32'h8000_0001, CMD_CORE_RESET, 32'hFFFF_FFFF}, 64 + 10, rx);
        reg_write(REG_WATCHDOG, 32'h0000_0999);
        reg_read_list(REG_STATUS, 4, words);
        expect_word("STATUS", words[0], 32'h0);
        expect_word("WATCHDOG", words[1], 32'h0000_0999);
        expect_word("CARRIER_BASE", words[2], 32'h0);
        expect_word("CARRIER_STEP", words[3], 32'h0);

        // Sweep rst_n over the bit positions of a write frame
        foreach (positions[i]) begin
            note($sformatf("rst_n over SPI bit %0d", positions[i]));
            fork
                spi_frame({32'h8000_0003, $urandom() | 32'h1, $urandom() | 32'h1, $urandom() | 32'h1}, 128, rx);
                begin
                    #(50.0 + 100.0 * positions[i] - 20.0);
                    reset_pulse(100.0);
                end
            join
            reg_read_list(REG_STATUS, 4, words);
            expect_word("STATUS after the swept rst_n", words[0], 32'h0);
            expect_word("WATCHDOG after the swept rst_n", words[1], WATCHDOG_RESET);
            expect_word("CARRIER_BASE after the swept rst_n", words[2], 32'h0);
            expect_word("CARRIER_STEP after the swept rst_n", words[3], 32'h0);
        end

        // Sweep rst_n over the clk cycles after a START word
        for (int k = 0; k < 10; k++) begin
            note($sformatf("rst_n %0d clk cycles after a START word", k));
            fork
                spi_frame({32'h8000_0001, CMD_START}, 64, rx);
                begin
                    #(50.0 + 63.0 * 100.0);
                    #(clk_period * (k + 0.25));
                    reset_pulse(100.0);
                end
            join
            repeat (200) @(posedge clk);
            expect_quiet("200 cycles after the swept rst_n");
            expect_reg(REG_STATUS, 32'h0);
        end

        // Sweep spi_cs_n rising over the clk cycles after a START word
        load_jobs({job_search(1, 100, 1, 0, 32'h2)});
        for (int k = 0; k < 6; k++) begin
            note($sformatf("spi_cs_n rising %0d clk cycles after the START word's last falling edge", k));
            cs_hold_ns = clk_period * k;
            spi_frame({32'h8000_0001, CMD_START}, 64, rx);
            cs_hold_ns = 0.0;
            wait_irq(4000, "for the swept START");
            wait_busy_low(64, "for the swept START");
            expect_status("after one START", ST_DONE | 32'h0001_0000, 32'hFFFF_0FFF);
            clear_flags();
        end

        // Sweep the word after CORE_RESET across the reset on a slow clock
        first_accepted = -1;
        for (int n = 10; n <= 26; n++) begin
            slow = 6400.0 / n;
            reg_write_list(REG_CARRIER_BASE, {32'h0000_1111 * 32'(n), 32'h0000_2222 * 32'(n)});
            set_clock(slow);
            spi_frame({32'h8000_0001, CMD_CORE_RESET, 32'h0, 32'h0001_0000 + 32'(n)}, 128, rx);
            repeat (30) @(posedge clk);
            set_clock(clk_nominal);
            reg_read_list(REG_WATCHDOG, 3, words);
            accepted[n] = (words[0] == 32'h0001_0000 + 32'(n));
            note($sformatf("word %0d slow cycles after CORE_RESET %s", n, accepted[n] ? "accepted" : "dropped"));
            check(accepted[n] || words[0] == WATCHDOG_RESET,
                  $sformatf("WATCHDOG read 0x%08h, neither the word nor the reset value", words[0]));
            expect_word("CARRIER_BASE reset by the swept CORE_RESET", words[1], 32'h0);
            expect_word("CARRIER_STEP reset by the swept CORE_RESET", words[2], 32'h0);
            if (accepted[n] && first_accepted < 0) first_accepted = n;
            check(!(first_accepted >= 0 && !accepted[n]),
                  $sformatf("word %0d cycles after CORE_RESET dropped after an earlier one was accepted", n));
        end
        check(!accepted[10], "a word 10 cycles after CORE_RESET was accepted during the 16-cycle reset");
        check(accepted[26], "a word 26 cycles after CORE_RESET was dropped");

        // Sweep the first word after rst_n across the clk domain release on a slow clock
        for (int n = 1; n <= 8; n++) begin
            slow = 6351.0 / n;
            set_clock(slow);
            #(slow / 4.0);
            reset_pulse(100.0);
            #1;
            spi_frame({32'h8000_0003, 32'h0002_0000 + 32'(n)}, 64, rx);
            repeat (10) @(posedge clk);
            set_clock(clk_nominal);
            reg_read(REG_WATCHDOG, value);
            note($sformatf("word %0d slow cycles after rst_n %s", n,
                           value == 32'h0002_0000 + 32'(n) ? "accepted" : "dropped"));
            check(value == 32'h0002_0000 + 32'(n) || (n <= 3 && value == WATCHDOG_RESET),
                  $sformatf("WATCHDOG read 0x%08h for a word %0d cycles after rst_n", value, n));
            expect_reg(REG_STATUS, 32'h0);
        end
        expect_quiet("at the end");
    endtask

    // Drive PRN 3 at phase 1000 at the fastest front-end rate, from settle + 100 cycles after fe_en rises
    task automatic drive_prn3_burst(input int settle);
        make_signal(3, 1000);
        fork
            fe_drive(fast_fe_ns(), settle + 100, 0, 1'b0);
        join_none
    endtask

    // Capture watchdog
    task automatic test_watchdog();
        longint      took;
        int          settle;
        logic [63:0] entry;

        read_id();
        settle = 400;
        reg_write(REG_WATCHDOG, 32'd3000);
        load_jobs({job_capture(settle), job_search(1, 0, 1, 0, 32'h1)});

        // Capture with fe_clk never started
        note("CAPTURE with fe_clk stopped before it starts");
        busy_rise_cycle = -1;
        reg_write(REG_CONTROL, CMD_START);
        repeat (100) @(posedge clk);
        check(fe_en === 1'b1 && busy === 1'b1, $sformatf("fe_en %b, busy %b in the settle time", fe_en, busy));
        wait_irq(20000, "for the watchdog");
        wait_busy_low(64, "after the watchdog");
        took = busy_fall_cycle - busy_rise_cycle;
        note($sformatf("busy high for %0d cycles", took));
        check(took >= 3000 && took <= settle + 3000 + 400, $sformatf("watchdog ended the list after %0d cycles", took));
        check(fe_en === 1'b0 && busy === 1'b0 && irq === 1'b1,
              $sformatf("after the watchdog fe_en %b, busy %b, irq %b", fe_en, busy, irq));
        expect_status("after the watchdog", ST_DONE | ST_ERR_WATCHDOG | ST_ABORTED, 32'hFFFF_FFFF);
        clear_flags();
        check(irq === 1'b0, "irq still high after the flags were cleared");

        // Capture with fe_clk stopping in mid-word
        note("CAPTURE with fe_clk stopped after 1001 edges");
        fork
            fe_drive(fast_fe_ns(), settle + 100, 1001, 1'b0);
        join_none
        busy_rise_cycle = -1;
        reg_write(REG_CONTROL, CMD_START);
        wait_irq(40000, "for the watchdog in mid-capture");
        wait_busy_low(64, "after the watchdog in mid-capture");
        took = busy_fall_cycle - busy_rise_cycle;
        note($sformatf("busy high for %0d cycles", took));
        check(took >= settle + 3000 + 900 * 8, $sformatf("watchdog ended the capture after only %0d cycles", took));
        check(fe_en === 1'b0 && busy === 1'b0, $sformatf("after the watchdog fe_en %b, busy %b", fe_en, busy));
        expect_status("after the watchdog in mid-capture", ST_DONE | ST_ERR_WATCHDOG | ST_ABORTED, 32'h0000_FFFF);
        clear_flags();

        // Record a whole burst after the watchdog in mid-capture and search it
        // The watchdog ends the recording, so the next CAPTURE starts at store word 0 with the
        // front-end domain reset. A recording left running would place the burst at another
        // phase or end early, and the peak would move or fall.
        note("CAPTURE of a whole burst after the watchdog in mid-capture, then SEARCH");
        drive_prn3_burst(settle);
        load_jobs({job_capture(settle), job_search(1, 994, 1, 0, 32'h4)});
        run_list(400000, ST_DONE | 32'h0001_0000, "for the capture after the watchdog in mid-capture");
        read_entry(entry_address(3, 0), entry);
        expect_peak("PRN 3 bin 0 after the watchdog in mid-capture", entry, 1000);

        // Record again after the watchdog, then abort and run a pass
        note("CAPTURE with fe_clk running after the watchdog, then ABORT");
        drive_prn3_burst(settle);
        load_jobs({job_capture(settle), job_search(1, 994, 1, 0, 32'h4)});
        reg_write(REG_CONTROL, CMD_START);
        repeat (settle + 8000) @(posedge clk);
        check(fe_en === 1'b1 && fe_edges > 800, $sformatf("fe_en %b after %0d fe_clk edges", fe_en, fe_edges));
        reg_write(REG_CONTROL, CMD_ABORT);
        wait_irq(2000, "after ABORT of the capture");
        wait_busy_low(64, "after ABORT of the capture");
        check(fe_en === 1'b0, "fe_en high after ABORT");
        expect_status("after ABORT of the capture", ST_DONE | ST_ABORTED, 32'hFFFF_FFFF);
        clear_flags();

        note("SEARCH after the aborted captures");
        load_jobs({job_search(1, 994, 1, 0, 32'h4)});
        run_list(10000, ST_DONE | 32'h0001_0000, "for the pass after the watchdog");
    endtask

    // Refused requests
    task automatic test_refusals();
        logic [63:0] reference[4];
        logic [63:0] entry;
        logic [63:0] copy;
        logic [31:0] value;
        logic [31:0] words[$];
        logic [63:0] list[$];
        int          addresses[4];

        read_id();
        addresses[0] = entry_address(3, 0);
        addresses[1] = entry_address(3, 1);
        addresses[2] = entry_address(19, 0);
        addresses[3] = entry_address(19, 1);

        // Capture PRN 3 and search it clean for reference
        note("capture and reference list");
        make_signal(3, 1000);
        reg_write(REG_CARRIER_STEP, 32'h0010_0000);
        fork
            fe_drive(fast_fe_ns(), 500, 0, 1'b0);
        join_none
        load_jobs({job_capture(300)});
        run_list(400000, ST_DONE, "after the capture");
        list = {job_search(2, 994, 2, 0, (32'h1 << 2) | (32'h1 << 18))};
        load_jobs(list);
        run_list(40000, ST_DONE | 32'h0008_0000, "after the reference list");
        foreach (addresses[i]) read_entry(addresses[i], reference[i]);
        expect_peak("PRN 3 bin 0", reference[0], 1000);

        // Run the list again and refuse requests while it runs
        note("refusals while the list runs");
        reg_write(REG_CONTROL, CMD_START);
        repeat (400) @(posedge clk);
        reg_write(REG_JOB + 8'h03, 32'hC000_0000);
        reg_write(REG_CONTROL, CMD_START);
        reg_write(REG_CONTROL, CMD_MBIST);
        read_status(value);
        expect_word("STATUS during the list", value,
                    ST_BUSY | ST_ERR_LIST_WRITE | ST_ERR_START | ST_ERR_MBIST_START, ST_STATE);
        wait_busy_low(40000, "for the interrupted list");
        expect_status("after the interrupted list",
                      ST_DONE | ST_ERR_LIST_WRITE | ST_ERR_START | ST_ERR_MBIST_START | 32'h0008_0000, 32'hFFFF_0FFF);
        expect_reg(REG_JOB + 8'h03, 32'h0);
        foreach (addresses[i]) begin
            read_entry(addresses[i], entry);
            checks++;
            if (entry != reference[i])
                fail($sformatf("entry %0d is 0x%016h after the refusals, 0x%016h before", addresses[i], entry,
                               reference[i]));
        end
        copy = entry;

        // Clear the flags one at a time
        note("W1C clearing");
        reg_write(REG_STATUS, ST_ERR_START);
        expect_status("after clearing ERR_START", ST_DONE | ST_ERR_LIST_WRITE | ST_ERR_MBIST_START);
        reg_write(REG_STATUS, 32'h0);
        expect_status("after writing zero", ST_DONE | ST_ERR_LIST_WRITE | ST_ERR_MBIST_START);
        reg_write(REG_STATUS, 32'hFFFF_F801);
        expect_status("after writing the read-only bits", ST_DONE | ST_ERR_LIST_WRITE | ST_ERR_MBIST_START);
        reg_write(REG_STATUS, ST_DONE);
        check(irq === 1'b1, "irq low with refusal flags set");
        expect_status("after clearing DONE", ST_ERR_LIST_WRITE | ST_ERR_MBIST_START);
        clear_flags();
        expect_status("after clearing all flags", 32'h0);

        // Refuse requests while MBIST runs
        note("refusals during MBIST");
        reg_write(REG_CONTROL, CMD_MBIST);
        reg_write(REG_RESULT_ADDR, 32'(entry_address(3, 0)));
        reg_write(REG_CONTROL, CMD_START);
        reg_write(REG_JOB + 8'h03, 32'hC000_0000);
        read_status(value);
        expect_word("STATUS during MBIST", value,
                    ST_BUSY | ST_MBIST_RUNNING | ST_ERR_START | ST_ERR_RESULT_READ | ST_ERR_LIST_WRITE, ST_STATE);
        wait_busy_low(2000000, "for MBIST");
        expect_status("after MBIST", ST_MBIST_DONE | ST_ERR_START | ST_ERR_RESULT_READ | ST_ERR_LIST_WRITE);
        expect_copy_kept(copy);
        expect_reg(REG_JOB + 8'h03, 32'h0);
        clear_flags();

        // Combine CONTROL bits
        note("combined CONTROL bits");
        reg_write(REG_CONTROL, CMD_ABORT);
        reg_write(REG_CONTROL, CMD_ABORT | CMD_START);
        reg_write(REG_CONTROL, CMD_ABORT | CMD_MBIST);
        repeat (200) @(posedge clk);
        check(busy === 1'b0 && irq === 1'b0, "ABORT combined with START or MBIST_START started something");
        expect_status("after ABORT alone and combined", 32'h0);
        reg_write(REG_CONTROL, CMD_START | CMD_MBIST);
        wait_busy_low(40000, "for START with MBIST_START");
        expect_status("after START with MBIST_START", ST_DONE | ST_ERR_MBIST_START | 32'h0008_0000, 32'hFFFF_0FFF);
        clear_flags();
        reg_write(REG_CONTROL, CMD_START);
        repeat (400) @(posedge clk);
        reg_write(REG_CARRIER_BASE, 32'h0000_0123);
        reg_write(REG_CONTROL, 32'hF);
        repeat (100) @(posedge clk);
        expect_quiet("after CONTROL = 0xF");
        reg_read_list(REG_STATUS, 3, words);
        expect_word("STATUS after CONTROL = 0xF", words[0], 32'h0);
        expect_word("CARRIER_BASE after CONTROL = 0xF", words[2], 32'h0);
    endtask

    // Results clearing and atomic reads
    task automatic test_results();
        logic [63:0] entry;
        logic [63:0] first_entry;
        logic [63:0] second_entry;
        logic [31:0] words[$];
        logic [31:0] rx[$];
        realtime     start_end;
        real         offset_ns;
        real         target;
        int          steps = 0;

        read_id();

        // Capture PRN 3 at phase 1003 and search it
        // The peak sits on lane 3 at an odd phase, so that lane's chips change at the last
        // sample of a group of four, which no even search phase reaches.
        note("first capture, PRN 3 at phase 1003 on lane 3");
        make_signal(3, 1003);
        fork
            fe_drive(fast_fe_ns(), 500, 0, 1'b0);
        join_none
        load_jobs({job_capture(300), job_search(1, 997, 2, 0, 32'h1 << 2)});
        run_list(400000, ST_DONE | 32'h0002_0000, "after the first capture");
        read_entry(entry_address(3, 0), entry);
        expect_peak("PRN 3 bin 0 after the first capture", entry, 1003);
        read_entry(entry_address(3, 1), entry);
        expect_peak("PRN 3 bin 1 after the first capture", entry, 1003);
        read_entry(entry_address(12, 0), entry);
        expect_word("entry of PRN 12 bin 0, never searched (HI)", entry[63:32], 32'h0);
        expect_word("entry of PRN 12 bin 0, never searched (LO)", entry[31:0], 32'h0);

        // Start a second capture of the same burst and abort it once the results are cleared
        note("second capture, aborted after the clearing");
        fork
            fe_drive(fast_fe_ns(), 500, 0, 1'b0);
        join_none
        load_jobs({job_capture(300)});
        reg_write(REG_CONTROL, CMD_START);
        repeat (3000) @(posedge clk);
        check(fe_en === 1'b1, "fe_en low in the second capture");
        reg_write(REG_CONTROL, CMD_ABORT);
        wait_irq(2000, "after ABORT of the second capture");
        wait_busy_low(64, "after ABORT of the second capture");
        check(fe_en === 1'b0, "fe_en high after ABORT of the second capture");
        expect_status("after ABORT of the second capture", ST_DONE | ST_ABORTED, 32'hFFFF_0FFF);
        clear_flags();

        // Search bin 0 away from the satellite and check that no entry keeps the first capture's peak
        note("search after the second capture");
        load_jobs({job_search(1, 336, 1, 0, 32'h1 << 2)});
        run_list(10000, ST_DONE | 32'h0001_0000, "for the off-peak pass");
        read_entry(entry_address(3, 0), first_entry);
        checks++;
        if (first_entry[63:44] > PEAK_POWER / 8 || first_entry[31:12] > PEAK_POWER / 8)
            fail($sformatf("PRN 3 bin 0 holds 0x%016h after the second capture, a stale peak", first_entry));
        read_entry(entry_address(3, 1), entry);
        expect_word("PRN 3 bin 1 after the second capture (HI)", entry[63:32], 32'h0);
        expect_word("PRN 3 bin 1 after the second capture (LO)", entry[31:0], 32'h0);
        read_entry(entry_address(12, 0), entry);
        expect_word("PRN 12 bin 0 after the second capture (HI)", entry[63:32], 32'h0);
        expect_word("PRN 12 bin 0 after the second capture (LO)", entry[31:0], 32'h0);

        // Rewrite PRN 3 bin 0 with two off-peak passes whose entries differ in both halves
        note("calibrating the list end for atomic reads");
        load_jobs({job_search(1, 336, 1, 0, 32'h1 << 2), job_search(1, 1680, 1, 0, 32'h1 << 2)});
        reg_write(REG_CONTROL, CMD_START);
        start_end = word_end_ns[1];
        wait_irq(10000, "for the calibration list");
        wait_busy_low(64, "for the calibration list");
        offset_ns = busy_fall_ns - start_end;
        note($sformatf("busy falls %0.0f cycles after the START word", offset_ns / clk_period));
        read_entry(entry_address(3, 0), second_entry);
        note($sformatf("entries 0x%016h and 0x%016h", first_entry, second_entry));
        check(second_entry[63:32] != first_entry[63:32] && second_entry[31:0] != first_entry[31:0],
              $sformatf("the two jobs leave entries 0x%016h and 0x%016h that share a half", first_entry, second_entry));

        // Copy the entry at each instant around the end of the list
        clear_flags();
        for (int d = -8; d <= 80; d += 4) begin
            reg_write(REG_CONTROL, CMD_START);
            start_end = word_end_ns[1];
            target = start_end + offset_ns - d * clk_period;
            if (target - 6350.0 < $realtime) fatal("the list ends too soon to place the RESULT_ADDR write");
            #(target - 6350.0 - $realtime);
            spi_frame({32'h8000_0006, 32'(entry_address(3, 0))}, 64, rx);
            reg_read_list(REG_RESULT_LO, 2, words);
            entry = {words[1], words[0]};
            steps++;
            checks++;
            if (entry != first_entry && entry != second_entry)
                fail($sformatf("copy %0d cycles before the list end is 0x%016h, neither 0x%016h nor 0x%016h", d, entry,
                               first_entry, second_entry));
            wait_busy_low(10000, "for the swept list");
        end
        note($sformatf("%0d copies around the list end were whole entries", steps));
        expect_status("after the swept lists", ST_DONE | 32'h0002_0000, 32'hFFFF_0FFF);
        read_entry(entry_address(3, 0), entry);
        expect_word("PRN 3 bin 0 after the sweep (HI)", entry[63:32], second_entry[63:32]);
        expect_word("PRN 3 bin 0 after the sweep (LO)", entry[31:0], second_entry[31:0]);

        // Search the peak over the words that the aborted capture recorded again
        // Those words hold the same burst, so the peak returns exactly. They shift if the
        // fe_clk domain kept its state from the first capture instead of being reset.
        note("SEARCH at the peak after the aborted capture");
        clear_flags();
        load_jobs({job_search(1, 997, 1, 1, 32'h1 << 2)});
        run_list(10000, ST_DONE | 32'h0001_0000, "for the pass at the peak");
        read_entry(entry_address(3, 1), entry);
        expect_peak("PRN 3 bin 1 after the aborted capture", entry, 1003);
    endtask

    // Memory test
    task automatic test_mbist();
        logic [31:0] value;
        longint      start;

        read_id();
        note("MBIST_START");
        reg_write(REG_CONTROL, CMD_MBIST);
        start = cycle;
        check(busy === 1'b1, "busy low right after MBIST_START");
        read_status(value);
        expect_word("STATUS while MBIST runs", value, ST_BUSY | ST_MBIST_RUNNING, ST_STATE);
        wait_irq(2000000, "for MBIST");
        note($sformatf("MBIST done after %0d cycles", cycle - start));
        wait_busy_low(64, "after MBIST_DONE");
        expect_status("after MBIST", ST_MBIST_DONE);
        reg_write(REG_STATUS, ST_MBIST_DONE);
        check(irq === 1'b0, "irq high after MBIST_DONE was cleared");
        expect_status("after clearing MBIST_DONE", 32'h0);

        // Run a pass after the test
        note("SEARCH after MBIST");
        load_jobs({job_search(1, 0, 1, 0, 32'h1)});
        run_list(4000, ST_DONE | 32'h0001_0000, "after the SEARCH");
    endtask

    // Memory faults
    // The SRAM models in tb/models take their stuck bit from the memory_faults package, so the
    // testbench places a fault without a path into the design. The package file defines
    // MEMORY_FAULTS, so builds without it (the netlist workload in scripts/checks.mk) still
    // compile, and this run then fails.
`ifdef MEMORY_FAULTS
    function automatic memory_faults::stuck_bit_t stuck_bit(input int instance_index, input int word,
                                                            input int bit_index, input bit value);
        return '{active: 1'b1, instance_index: instance_index, word: 9'(word), bit_index: bit_index, value: value};
    endfunction
`endif

    task automatic run_mbist(input string what, input logic [31:0] want, input bit copy_during);
        logic [31:0] during;
        reg_write(REG_CONTROL, CMD_MBIST);
        check(busy === 1'b1, $sformatf("busy low right after MBIST_START %s", what));

        // Ask for a results copy, which MBIST must refuse
        during = ST_BUSY | ST_MBIST_RUNNING;
        if (copy_during) begin
            reg_write(REG_RESULT_ADDR, 32'(entry_address(1, 0)));
            during |= ST_ERR_RESULT_READ;
        end

        // Leave MBIST_FAIL out here, since the test may not have reached the fault yet
        expect_status($sformatf("while MBIST runs %s", what), during, ST_STATE & ~ST_MBIST_FAIL);
        wait_busy_low(2000000, $sformatf("for MBIST %s", what));
        check(irq === 1'b1, $sformatf("irq low after MBIST %s", what));
        expect_status($sformatf("after MBIST %s", what), want);
    endtask

    task automatic test_mbist_fault();
`ifndef MEMORY_FAULTS
        fatal("this build has no memory faults, compile tb/memory_faults_pkg.sv ahead of the testbench");
`else
        logic [31:0] words[$];
        logic [63:0] copy;

        read_id();

        // Copy an entry to compare after the refused copy
        reg_write(REG_RESULT_ADDR, 32'(entry_address(5, 13)));
        reg_read_list(REG_RESULT_LO, 2, words);
        copy = {words[1], words[0]};

        // Hold a store bit at one, which the first read of zeros finds
        note("MBIST with bit 17 of bank 5 word 300 stuck at 1");
        memory_faults::two_port = stuck_bit(5, 300, 17, 1'b1);
        run_mbist("with a stuck store bit", ST_MBIST_DONE | ST_MBIST_FAIL | ST_ERR_RESULT_READ, 1'b1);
        memory_faults::two_port.active = 1'b0;
        expect_copy_kept(copy);

        // Clear MBIST_DONE and the refusal, so that irq falls with MBIST_FAIL still set
        reg_write(REG_STATUS, ST_MBIST_DONE | ST_ERR_RESULT_READ);
        check(irq === 1'b0, "irq high with MBIST_DONE and ERR_RESULT_READ cleared and MBIST_FAIL set");
        expect_status("after clearing MBIST_DONE and ERR_RESULT_READ", ST_MBIST_FAIL);
        clear_flags();
        expect_status("after clearing all flags", 32'h0);

        // Copy an entry once the test has ended
        note("RESULT_ADDR write after the failed MBIST");
        reg_write(REG_RESULT_ADDR, 32'(entry_address(5, 13)));
        expect_status("after a RESULT_ADDR write that follows MBIST", 32'h0);

        // Hold a results bit at zero, which only a read of ones finds
        note("MBIST with bit 40 of results word 77 stuck at 0");
        memory_faults::single_port = stuck_bit(0, 77, 40, 1'b0);
        run_mbist("with a stuck results bit", ST_MBIST_DONE | ST_MBIST_FAIL, 1'b0);
        memory_faults::single_port.active = 1'b0;
        clear_flags();

        // Repeat the test without a fault
        note("MBIST without a fault");
        run_mbist("without a fault", ST_MBIST_DONE, 1'b0);
        clear_flags();
        check(irq === 1'b0, "irq high after MBIST_DONE was cleared");

        // Run a pass after the failed tests
        note("SEARCH after MBIST");
        load_jobs({job_search(1, 0, 1, 0, 32'h1)});
        run_list(4000, ST_DONE | 32'h0001_0000, "after the SEARCH");
`endif
    endtask

    // Run an invalid SEARCH of PRN 1 at phase 0 and expect no pass and no changed PRN 1 entry
    task automatic expect_search_refused(input int first_bin, input int bin_count, input logic [63:0] entries[16]);
        string       what;
        logic [31:0] value;
        logic [63:0] entry;
        what = $sformatf("for first bin %0d plus %0d bins", first_bin, bin_count);
        load_jobs({job_search(1, 0, bin_count, first_bin, 32'h1)});
        reg_write(REG_CONTROL, CMD_START);
        wait_irq(2000, what);
        wait_busy_low(64, what);
        read_status(value);
        expect_word({"STATUS ", what}, value, ST_DONE | ST_ERR_JOB);
        note($sformatf("STATUS 0x%08h %s", value, what));
        clear_flags();

        // Compare every entry that the mask reaches
        foreach (entries[b]) begin
            read_entry(entry_address(1, b), entry);
            checks++;
            if (entry != entries[b])
                fail($sformatf("PRN 1 bin %0d holds 0x%016h %s, 0x%016h before", b, entry, what, entries[b]));
        end
    endtask

    // Full SEARCH entry
    task automatic test_jobfull();
        int          passes;
        logic [31:0] value;
        realtime     read_ns[$];
        int          counts[$];
        real         low;
        real         high;
        real         span;
        real         bound;
        int          spread;
        realtime     abort_end;
        longint      abort_cycles;
        logic [63:0] entries[16];

        read_id();
        passes = (CODE_SAMPLES + 2 * lanes - 1) / (2 * lanes);
        note($sformatf("SEARCH of all PRNs, 16 bins, %0d passes", passes));
        load_jobs({job_search(passes, 0, 16, 0, 32'hFFFF_FFFF)});
        reg_write(REG_CONTROL, CMD_START);

        // Sample PASS_COUNT back to back
        for (int i = 0; i < 20; i++) begin
            read_status(value);
            expect_word("STATUS during the full SEARCH", value, ST_BUSY, 32'h0000_FFFF);
            if (value[31:16] >= 1) begin
                read_ns.push_back(word_end_ns[0]);
                counts.push_back(int'(value[31:16]));
            end
        end
        low = 0.0;
        high = 1.0e9;
        for (int i = 0; i < counts.size(); i++) begin
            for (int j = i + 1; j < counts.size(); j++) begin
                span = (read_ns[j] - read_ns[i]) / clk_period;
                spread = counts[j] - counts[i];
                bound = (span - 32.0) / (spread + 1);
                if (bound > low) low = bound;
                if (spread >= 2) begin
                    bound = (span + 32.0) / (spread - 1);
                    if (bound < high) high = bound;
                end
            end
        end
        note($sformatf("PASS_COUNT %0d to %0d, pass length between %0.1f and %0.1f cycles", counts[0],
                       counts[counts.size() - 1], low, high));
        check(counts.size() >= 16 && counts[counts.size() - 1] - counts[0] >= 14, "PASS_COUNT did not rise");
        check(low <= 1030.0 && high >= 1024.0,
              $sformatf("PASS_COUNT rises at %0.1f to %0.1f cycles a pass", low, high));

        // Abort the list
        note("ABORT");
        reg_write(REG_CONTROL, CMD_ABORT);
        abort_end = word_end_ns[1];
        wait_irq(2 * 1030 + 64 + 40, "after ABORT");
        wait_busy_low(64, "after ABORT");
        abort_cycles = longint'((busy_fall_ns - abort_end) / clk_period);
        note($sformatf("busy fell %0d cycles after the ABORT word", abort_cycles));
        read_status(value);
        expect_word("STATUS after ABORT", value, ST_DONE | ST_ABORTED, 32'h0000_FFFF);
        check(int'(value[31:16]) >= counts[counts.size() - 1], "PASS_COUNT fell after ABORT");
        clear_flags();

        // Refuse invalid entries and run an empty mask
        note("invalid SEARCH and CANCEL entries");
        load_jobs({job_search(0, 0, 1, 0, 32'h1)});
        run_list(2000, ST_DONE | ST_ERR_JOB, "for pass count 0");
        load_jobs({job_search(1, 0, 0, 0, 32'h1)});
        run_list(2000, ST_DONE | ST_ERR_JOB, "for bin count 0");
        load_jobs({job_search(1, 0, 2, 15, 32'h1)});
        run_list(2000, ST_DONE | ST_ERR_JOB, "for bin_count past 15");
        load_jobs({job_search(1, 4092, 1, 0, 32'h1)});
        run_list(2000, ST_DONE | ST_ERR_JOB, "for phase 4092");
        load_jobs({job_cancel(1, 0, 4095)});
        run_list(2000, ST_DONE | ST_ERR_JOB, "for a CANCEL at phase 4095");
        load_jobs({job_search(1, 0, 1, 0, 32'h0)});
        run_list(2000, ST_DONE, "for an empty mask");

        // Record about 1000 samples of PRN 1 at phase 2050, then abort
        note("first bin plus bin count of 32 and 46");
        make_signal(1, 2050);
        fork
            fe_drive(fast_fe_ns(), 400, 0, 1'b0);
        join_none
        load_jobs({job_capture(300)});
        reg_write(REG_CONTROL, CMD_START);
        repeat (8300) @(posedge clk);
        check(fe_en === 1'b1 && fe_edges > 800, $sformatf("fe_en %b after %0d fe_clk edges", fe_en, fe_edges));
        reg_write(REG_CONTROL, CMD_ABORT);
        wait_irq(2000, "after ABORT of the PRN 1 capture");
        wait_busy_low(64, "after ABORT of the PRN 1 capture");
        expect_status("after ABORT of the PRN 1 capture", ST_DONE | ST_ABORTED, 32'hFFFF_0FFF);
        clear_flags();

        // Fill every PRN 1 entry with the peak at phase 2050
        // The invalid entries below start at phase 0, so a pass that one of them ran would move
        // the best phase of the entries that it reached.
        load_jobs({job_search(1, 2046, 16, 0, 32'h1)});
        run_list(20000, ST_DONE | 32'h0010_0000, "for the PRN 1 fill");
        foreach (entries[b]) begin
            read_entry(entry_address(1, b), entries[b]);
            check(entries[b][63:44] != 0 && entries[b][43:32] == 12'd2050,
                  $sformatf("PRN 1 bin %0d holds 0x%016h after the fill", b, entries[b]));
        end
        note($sformatf("PRN 1 entries hold 0x%016h to 0x%016h", entries[0], entries[15]));

        // Refuse first bin 1 with 31 bins
        expect_search_refused(1, 31, entries);

        // Refuse first bin 15 with 31 bins
        expect_search_refused(15, 31, entries);
    endtask

    // Interrupt on refusals
    localparam logic [31:0] ST_REFUSALS    = ST_ERR_LIST_WRITE | ST_ERR_START | ST_ERR_MBIST_START | ST_ERR_RESULT_READ;
    localparam logic [31:0] ST_IRQ_FLAGS   = ST_DONE | ST_MBIST_DONE | ST_REFUSALS;
    localparam logic [15:0] DEVICE_CODE    = 16'h5342;
    localparam logic [7:0]  REVISION       = 8'h03;

    // A word is taken on the 3rd or 4th clk edge after its last rising spi_sck edge
    localparam int TAKE_FIRST = 3;
    localparam int TAKE_LAST  = 4;

    // The data word of a one-word write ends on the frame's 64th rising spi_sck edge, and the
    // data words of two such frames sent back to back lie FRAME_STEP_NS apart.
    localparam real WRITE_END_NS  = SPI_HALF_NS + 63.0 * 2.0 * SPI_HALF_NS;
    localparam real FRAME_STEP_NS = 2.0 * SPI_HALF_NS + SPI_GAP_NS + WRITE_END_NS;

    // Log clk and irq edges
    bit      edge_log = 1'b0;
    realtime clk_rise_ns[$];
    realtime irq_edge_ns[$];
    bit      irq_edge_level[$];

    always @(posedge clk) begin
        if (edge_log) begin
            clk_rise_ns.push_back($realtime);
            if (clk_rise_ns.size() > 4096) void'(clk_rise_ns.pop_front());
        end
    end

    always @(irq) begin
        if (edge_log) begin
            irq_edge_ns.push_back($realtime);
            irq_edge_level.push_back(irq === 1'b1);
        end
    end

    function automatic string flag_name(input logic [31:0] flag);
        case (flag)
            ST_DONE:            return "DONE";
            ST_ERR_LIST_WRITE:  return "ERR_LIST_WRITE";
            ST_ERR_START:       return "ERR_START";
            ST_ERR_MBIST_START: return "ERR_MBIST_START";
            ST_ERR_RESULT_READ: return "ERR_RESULT_READ";
            ST_MBIST_DONE:      return "MBIST_DONE";
            0:                  return "no other flag";
            default:            return $sformatf("flags 0x%03h", flag);
        endcase
    endfunction

    function automatic int edges_between(input realtime from_ns, input realtime to_ns);
        int count;
        count = 0;
        foreach (clk_rise_ns[i])
            if (clk_rise_ns[i] > from_ns && clk_rise_ns[i] <= to_ns) count++;
        return count;
    endfunction

    // Expect one move of irq to level between from_ns and to_ns, on clk edge earliest to latest after from_ns
    task automatic expect_irq_move(input string what, input realtime from_ns, input realtime to_ns, input bit level,
                                   input int earliest, input int latest);
        int moves;
        int edge_number;
        moves = 0;
        edge_number = -1;
        foreach (irq_edge_ns[i]) begin
            if (irq_edge_ns[i] > from_ns && irq_edge_ns[i] <= to_ns) begin
                moves++;
                if (irq_edge_level[i] == level) edge_number = edges_between(from_ns, irq_edge_ns[i]);
            end
        end
        checks++;
        if (moves != 1 || edge_number < 0) begin
            fail($sformatf("irq moved %0d times after %s, expected one %s", moves, what, level ? "rise" : "fall"));
            return;
        end
        note($sformatf("irq %s on clk edge %0d after %s", level ? "rises" : "falls", edge_number, what));
        checks++;
        if (edge_number < earliest || edge_number > latest)
            fail($sformatf("irq %s on clk edge %0d after %s, expected edge %0d to %0d", level ? "rose" : "fell",
                           edge_number, what, earliest, latest));
    endtask

    task automatic expect_irq_held(input string what, input realtime since_ns, input bit level);
        int moves;
        moves = 0;
        foreach (irq_edge_ns[i])
            if (irq_edge_ns[i] > since_ns) moves++;
        checks++;
        if (moves != 0 || irq !== level)
            fail($sformatf("irq %b after %0d moves %s, expected %b throughout", irq, moves, what, level));
    endtask

    // Send a one-word write whose data word ends at a fraction of the clk period after a rising edge
    task automatic timed_write(input logic [7:0] address, input logic [31:0] data, input real phase,
                               output realtime word_ns);
        realtime period;
        realtime target;
        logic [31:0] rx[$];
        repeat (2) @(posedge clk);
        period = clk_rise_ns[$] - clk_rise_ns[$ - 1];
        target = clk_rise_ns[$] + phase * period;
        while (target < $realtime + WRITE_END_NS) target += period;
        #(target - WRITE_END_NS - $realtime);
        spi_frame({32'h8000_0000 | 32'(address), data}, 64, rx);
        word_ns = word_end_ns[1];
    endtask

    task automatic send_refused(input logic [31:0] flag, input real phase, output realtime word_ns);
        logic [7:0]  address;
        logic [31:0] data;
        case (flag)
            ST_ERR_LIST_WRITE:  {address, data} = {REG_JOB + 8'h05, 32'hC000_0000};
            ST_ERR_START:       {address, data} = {REG_CONTROL, CMD_START};
            ST_ERR_MBIST_START: {address, data} = {REG_CONTROL, CMD_MBIST};
            ST_ERR_RESULT_READ: {address, data} = {REG_RESULT_ADDR, 32'h0000_0011};
            default:            fatal($sformatf("no refused word sets %s", flag_name(flag)));
        endcase
        timed_write(address, data, phase, word_ns);
    endtask

    // Expect irq to fall on the clearing edge of DONE or MBIST_DONE and one edge after that of a refusal flag
    task automatic clear_and_time(input logic [31:0] flag, input real phase);
        realtime word_ns;
        int      delay;
        delay = (flag & ST_REFUSALS) != 0 ? 1 : 0;
        timed_write(REG_STATUS, flag, phase, word_ns);
        expect_irq_move($sformatf("the W1C of %s at phase %0.2f", flag_name(flag), phase), word_ns, $realtime, 1'b0,
                        TAKE_FIRST + delay, TAKE_LAST + delay);
    endtask

    // ID of release 1.2
    task automatic irq_revision();
        logic [31:0] id;
        read_id();
        reg_read(REG_ID, id);
        note($sformatf("ID 0x%08h, revision 0x%02h", id, id[15:8]));
        expect_word("ID device code", id, {DEVICE_CODE, 16'h0}, 32'hFFFF_0000);
        expect_word("ID revision", id, {16'h0, REVISION, 8'h0}, 32'h0000_FF00);
        expect_word("ID", id, {DEVICE_CODE, REVISION, 8'(lanes)});
    endtask

    // Refusals while a list runs
    task automatic irq_list_refusals();
        logic [31:0] flags[3] = '{ST_ERR_LIST_WRITE, ST_ERR_START, ST_ERR_MBIST_START};
        logic [31:0] flag;
        logic [31:0] value;
        realtime     word_ns;
        realtime     since_ns;
        real         phase;

        note("refusals and their W1C while a list runs, over eight clk phases");
        load_jobs({job_search(48, 0, 1, 0, 32'h1)});
        reg_write(REG_CONTROL, CMD_START);
        check(busy === 1'b1 && irq === 1'b0, $sformatf("busy %b, irq %b as the list starts", busy, irq));
        for (int k = 0; k < 8; k++) begin
            flag = flags[k % 3];
            phase = (real'(k) + 0.5) / 8.0;

            // Refuse twice in the first three rounds, the second time with the flag set
            for (int again = 0; again < ((k < 3) ? 2 : 1); again++) begin
                since_ns = $realtime;
                send_refused(flag, phase, word_ns);
                if (again == 0)
                    expect_irq_move($sformatf("the refused word of %s at phase %0.2f", flag_name(flag), phase),
                                    word_ns, $realtime, 1'b1, TAKE_FIRST + 1, TAKE_LAST + 1);
                else
                    expect_irq_held($sformatf("through a second refusal of %s", flag_name(flag)), since_ns, 1'b1);
            end
            read_status(value);
            expect_word($sformatf("STATUS after the refusal of %s", flag_name(flag)), value, ST_BUSY | flag, ST_STATE);
            clear_and_time(flag, (real'((3 * k + 5) % 8) + 0.5) / 8.0);
            read_status(value);
            expect_word($sformatf("STATUS after the W1C of %s", flag_name(flag)), value, ST_BUSY, ST_STATE);
        end

        reg_write(REG_CONTROL, CMD_ABORT);
        wait_busy_low(4000, "after ABORT of the list");
        expect_status("after ABORT of the list", ST_DONE | ST_ABORTED, ST_STATE);
        clear_flags();
    endtask

    // Refused copies during MBIST
    task automatic irq_result_refusals();
        realtime word_ns;
        real     phase;

        note("refused RESULT_ADDR writes and their W1C during MBIST, over four clk phases");
        for (int run = 0; run < 2; run++) begin
            reg_write(REG_CONTROL, CMD_MBIST);
            for (int k = 0; k < 2; k++) begin
                phase = (real'(2 * run + k) + 0.25) / 4.0;
                send_refused(ST_ERR_RESULT_READ, phase, word_ns);
                expect_irq_move($sformatf("the refused word of ERR_RESULT_READ at phase %0.2f", phase), word_ns,
                                $realtime, 1'b1, TAKE_FIRST + 1, TAKE_LAST + 1);
                clear_and_time(ST_ERR_RESULT_READ, (real'(2 * run + 1 - k) + 0.75) / 4.0);
            end
            wait_busy_low(20000, "for MBIST");
            expect_status("after MBIST", ST_MBIST_DONE);
            clear_and_time(ST_MBIST_DONE, 0.5);
        end
    endtask

    // Every irq flag set, then cleared down to one
    task automatic irq_held(input int session);
        logic [31:0] refusals[4] = '{ST_ERR_LIST_WRITE, ST_ERR_START, ST_ERR_MBIST_START, ST_ERR_RESULT_READ};
        logic [31:0] kept_flags[6] = '{ST_DONE, ST_MBIST_DONE, ST_ERR_LIST_WRITE, ST_ERR_START, ST_ERR_MBIST_START,
                                       ST_ERR_RESULT_READ};
        logic [31:0] kept;
        logic [31:0] others;
        logic [31:0] part;
        logic [31:0] clears[2];
        realtime     word_ns;
        realtime     since_ns;

        kept = kept_flags[session];
        note($sformatf("all six irq flags set, then cleared down to %s", flag_name(kept)));
        load_jobs({64'h0});
        reg_write(REG_CONTROL, CMD_MBIST);
        check(busy === 1'b1 && irq === 1'b0, $sformatf("busy %b, irq %b as MBIST starts", busy, irq));

        // Refuse all four requests during MBIST, timing the first
        for (int i = 0; i < 4; i++) begin
            send_refused(refusals[(session + i) % 4], (real'(session) + 0.5) / 6.0, word_ns);
            if (i == 0) begin
                expect_irq_move($sformatf("the refused word of %s", flag_name(refusals[session % 4])), word_ns,
                                $realtime, 1'b1, TAKE_FIRST + 1, TAKE_LAST + 1);
                since_ns = $realtime;
            end
        end
        wait_busy_low(20000, "for MBIST");

        // Run an empty list for DONE
        reg_write(REG_CONTROL, CMD_START);
        wait_busy_low(2000, "for the empty list");
        expect_status("with all six irq flags set", ST_IRQ_FLAGS, ST_STATE);
        expect_irq_held("while the flags were set", since_ns, 1'b1);

        // Clear all but one in two W1C writes
        others = ST_IRQ_FLAGS & ~kept;
        part = others & ((session % 2 == 0) ? 32'h0A2 : 32'h218);
        clears = '{part, others & ~part};
        since_ns = $realtime;
        foreach (clears[i]) begin
            reg_write(REG_STATUS, clears[i]);
            expect_irq_held($sformatf("through the W1C of flags 0x%03h", clears[i]), since_ns, 1'b1);
        end
        expect_status($sformatf("with only %s set", flag_name(kept)), kept, ST_STATE);
        expect_irq_held($sformatf("with only %s set", flag_name(kept)), since_ns, 1'b1);

        clear_and_time(kept, (real'(5 - session) + 0.5) / 6.0);
        expect_status($sformatf("after the W1C of %s", flag_name(kept)), 32'h0, ST_STATE);
    endtask

    // W1C and a new refusal of the same flag
    task automatic irq_clear_meets_refusal();
        logic [31:0] held;
        logic [31:0] value;
        realtime     clear_ns;
        realtime     word_ns;
        realtime     since_ns;

        // The SPI link carries one word at a time, so a W1C and the next refused word are at best
        // one frame step apart, which a clk slowed to 8 cycles a step turns into 8 cycles.
        load_jobs({job_search(12, 0, 1, 0, 32'h1)});
        reg_write(REG_CONTROL, CMD_START);
        for (int round = 0; round < 2; round++) begin
            held = (round == 0) ? 32'h0 : ST_ERR_LIST_WRITE;
            note($sformatf("W1C of ERR_START and a refused START 8 clk cycles apart, with %s set",
                           flag_name(held)));
            send_refused((round == 0) ? ST_ERR_START : ST_ERR_LIST_WRITE, 0.5, word_ns);
            check(busy === 1'b1 && irq === 1'b1, $sformatf("busy %b, irq %b after a refused word", busy, irq));
            since_ns = $realtime;
            set_clock(FRAME_STEP_NS / 8.0);
            repeat (2) @(posedge clk);
            reg_write(REG_STATUS, ST_ERR_START);
            clear_ns = word_end_ns[1];
            reg_write(REG_CONTROL, CMD_START);
            word_ns = word_end_ns[1];
            repeat (8) @(posedge clk);
            set_clock(clk_nominal);
            if (round == 0) begin
                expect_irq_move("the W1C of ERR_START", clear_ns, word_ns, 1'b0, TAKE_FIRST + 1, TAKE_LAST + 1);
                expect_irq_move("the refused START that follows", word_ns, $realtime, 1'b1, TAKE_FIRST + 1,
                                TAKE_LAST + 1);
            end else begin
                expect_irq_held("through the W1C and the new refusal", since_ns, 1'b1);
            end
            read_status(value);
            expect_word("STATUS after the W1C and the new refusal", value, ST_BUSY | ST_ERR_START | held, ST_STATE);
        end

        reg_write(REG_CONTROL, CMD_ABORT);
        wait_busy_low(4000, "after ABORT of the list");
        clear_and_time(ST_DONE | ST_ABORTED | ST_ERR_START | ST_ERR_LIST_WRITE, 0.5);
    endtask

    // Refusals around CORE_RESET
    task automatic irq_core_reset();
        logic [31:0] rx[$];
        logic [31:0] value;
        realtime     word_ns;
        realtime     since_ns;
        int          first_taken;
        bit          taken;

        note("CORE_RESET with ERR_START holding irq");
        load_jobs({job_search(4, 0, 1, 0, 32'h1)});
        reg_write(REG_CONTROL, CMD_START);
        send_refused(ST_ERR_START, 0.5, word_ns);
        check(busy === 1'b1 && irq === 1'b1, $sformatf("busy %b, irq %b after a refused START", busy, irq));
        fork
            spi_frame({32'h8000_0001, CMD_CORE_RESET}, 64, rx);
            begin
                #(WRITE_END_NS);
                repeat (10) @(posedge clk);
                expect_quiet("10 cycles after CORE_RESET with ERR_START set");
                repeat (6) @(posedge clk);
                expect_quiet("16 cycles after CORE_RESET with ERR_START set");
            end
        join
        expect_quiet("after CORE_RESET with ERR_START set");

        // Sweep the refused word across the end of CORE_RESET on a slow clock
        // START with MBIST_START is refused even when idle. A clk cycle lasts 1/n of the step
        // between the two words, so the second one lands n cycles after the first.
        first_taken = -1;
        for (int n = 12; n <= 24; n++) begin
            set_clock(FRAME_STEP_NS / n);
            busy_rise_cycle = -1;
            reg_write(REG_CONTROL, CMD_CORE_RESET);
            since_ns = $realtime;
            reg_write(REG_CONTROL, CMD_START | CMD_MBIST);
            word_ns = word_end_ns[1];
            repeat (30) @(posedge clk);
            set_clock(clk_nominal);
            wait_busy_low(2000, "for the list after CORE_RESET");
            read_status(value);
            taken = value[5];
            if (taken) note($sformatf("START with MBIST_START %0d slow cycles after CORE_RESET taken", n));
            else note($sformatf("START with MBIST_START %0d slow cycles after CORE_RESET dropped", n));
            if (!taken) begin
                expect_word("STATUS after a word dropped in CORE_RESET", value, 32'h0, ST_STATE);
                expect_irq_held("after a word dropped in CORE_RESET", since_ns, 1'b0);
                check(busy_rise_cycle < 0, "busy rose for a word dropped in CORE_RESET");
                check(first_taken < 0, $sformatf("a word %0d cycles after CORE_RESET was dropped after an earlier one was taken", n));
                continue;
            end
            expect_word("STATUS after a word taken after CORE_RESET", value, ST_DONE | ST_ERR_MBIST_START, ST_STATE);
            expect_irq_move("START with MBIST_START after CORE_RESET", word_ns, $realtime, 1'b1, TAKE_FIRST + 1,
                            TAKE_LAST + 1);

            // Clear DONE first on the first word taken, so that ERR_MBIST_START alone holds irq
            if (first_taken < 0) begin
                first_taken = n;
                since_ns = $realtime;
                reg_write(REG_STATUS, ST_DONE);
                expect_irq_held("with ERR_MBIST_START set after the first word taken", since_ns, 1'b1);
            end
            clear_and_time(ST_DONE | ST_ERR_MBIST_START, 0.5);
        end
        check(first_taken > 12, "a word 12 cycles after CORE_RESET was taken during the 16-cycle reset");
        check(first_taken > 0, "no word up to 24 cycles after CORE_RESET was taken");
    endtask

    task automatic test_irq();
        edge_log = 1'b1;
        irq_revision();
        irq_list_refusals();
        irq_result_refusals();
        for (int session = 0; session < 6; session++) irq_held(session);
        irq_clear_meets_refusal();
        irq_core_reset();
        expect_quiet("at the end");
    endtask

    // Run selection
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
            fatal("no +test=NAME given");
        end
        #1;
        note($sformatf("clk period %0.3f ns, fast fe_clk %0.1f ns", clk_nominal, fast_fe_ns()));

        case (test_name)
            "workload": watchdog_ns = 40.0e6;
            "jobs", "cancel", "edges": watchdog_ns = 20.0e6;
            default: watchdog_ns = 8.0e6;
        endcase

        power_up(test_name == "resets" ? 100.0 : 200.0);

        // Run each test in a fork of its own, so that Verilator builds it as a separate coroutine;
        // inlined together, the tests made one C++ function that took gcc 16 minutes
        case (test_name)
            "workload", "jobs", "cancel", "edges": fork run_case(test_name); join
            "spi":       fork test_spi(); join
            "resets":    fork test_resets(); join
            "watchdog":  fork test_watchdog(); join
            "refusals", "irq": begin
                if (test_name == "refusals") fork test_refusals(); join
                fork test_irq(); join
            end
            "results":   fork test_results(); join
            "mbist":     fork test_mbist(); join
            "mbist_fault": fork test_mbist_fault(); join
            "jobfull":   fork test_jobfull(); join
            default:     fatal({"unknown test ", test_name});
        endcase

        if (!stopped) begin
            note($sformatf("%0d checks, %0d failed", checks, failures));
            if (failures == 0) $display("BENCH PASS");
            else $display("BENCH FAIL [%s] %0d checks failed", test_name, failures);
            $finish;
        end
    end

endmodule
