// Test-mode change testbench

`timescale 1ns / 1ps

module test_mode_tb;

    localparam real CLK_PERIOD_NS = 8.333;
    localparam real SHIFT_PERIOD_NS = 50.0;
    localparam real FE_PERIOD_NS = 244.38;
    localparam real RESET_MIN_NS = 100.0;
    localparam real SPI_HALF_NS = 50.0;
    localparam real SPI_LAUNCH_NS = 10.0;
    localparam real SPI_GAP_NS = 100.0;
    localparam int  REPORT_LIMIT = 10;

    localparam logic [7:0]  REG_ID = 8'h00;
    localparam logic [7:0]  REG_CONTROL = 8'h01;
    localparam logic [7:0]  REG_STATUS = 8'h02;
    localparam logic [7:0]  REG_WATCHDOG = 8'h03;
    localparam logic [7:0]  REG_CARRIER_STEP = 8'h05;
    localparam logic [31:0] CMD_START = 32'h1;
    localparam logic [31:0] ST_DONE = 32'h002;
    localparam logic [31:0] ST_FLAGS = 32'h7FE;
    localparam logic [31:0] WATCHDOG_RESET = 32'd32768;
    localparam logic [23:0] ID_CODE = 24'h534203;

    // Words written in test mode, none of them a reset value
    localparam logic [31:0] TEST_WATCHDOG = 32'hDEAD_BEEF;
    localparam logic [31:0] TEST_CARRIER_BASE = 32'h1357_2468;
    localparam logic [31:0] TEST_CARRIER_STEP = 32'h0BAD_F00D;

    logic       clk = 1'b0;
    logic       fe_clk = 1'b0;
    logic       rst_n = 1'b1;
    logic       test_mode = 1'b0;
    logic       scan_en = 1'b0;
    logic [3:0] scan_in = 4'h0;
    logic [1:0] fe_i = 2'b00;
    logic [1:0] fe_q = 2'b00;
    logic       spi_sck = 1'b0;
    logic       spi_cs_n = 1'b1;
    logic       spi_mosi = 1'b0;
    wire  [3:0] scan_out;
    wire        fe_en;
    wire        spi_miso;
    wire        irq;
    wire        busy;

    sheetra_chip dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .fe_clk   (fe_clk),
        .fe_i     (fe_i),
        .fe_q     (fe_q),
        .fe_en    (fe_en),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .irq      (irq),
        .busy     (busy)
    );

    // Clocks that the tester can stop, each stopping low
    bit  clk_run = 1'b0;
    bit  fe_run = 1'b0;
    real clk_period = CLK_PERIOD_NS;

    initial forever begin
        wait (clk_run);
        #(clk_period / 2.0) clk = 1'b1;
        #(clk_period / 2.0) clk = 1'b0;
    end

    initial forever begin
        wait (fe_run);
        #(FE_PERIOD_NS / 2.0) fe_clk = 1'b1;
        #(FE_PERIOD_NS / 2.0) fe_clk = 1'b0;
    end

    task automatic stop_clocks();
        clk_run = 1'b0;
        fe_run = 1'b0;
        wait (clk === 1'b0 && fe_clk === 1'b0);
        #(FE_PERIOD_NS);
    endtask

    task automatic start_clocks(input real period);
        clk_period = period;
        clk_run = 1'b1;
        fe_run = 1'b1;
    endtask

    // Verdict
    string exit_mode = "rule";
    int    shift_cycles = 200;
    int    checks = 0;
    int    failures = 0;

    task automatic note(input string what);
        $display("test_mode_change: %10.3f us  %s", $realtime / 1000.0, what);
    endtask

    task automatic check(input bit ok, input string what);
        checks++;
        if (!ok) begin
            failures++;
            if (failures <= REPORT_LIMIT) $display("test_mode_change: at %0.1f ns %s", $realtime, what);
        end
    endtask

    task automatic expect_word(input string what, input logic [31:0] got, input logic [31:0] want,
                               input logic [31:0] mask = 32'hFFFF_FFFF);
        check(((got ^ want) & mask) === 32'h0,
              $sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", what, got, want, mask));
    endtask

    // Watch every output for unknown values once the functional start begins
    bit   watching = 1'b0;
    int   unknown = 0;
    wire [7:0] outputs = {scan_out, fe_en, spi_miso, irq, busy};

    always @(negedge clk) begin
        if (watching && ^outputs === 1'bx) begin
            unknown++;
            check(1'b0, $sformatf("outputs {scan_out, fe_en, spi_miso, irq, busy} are %b", outputs));
        end
    end

    // SPI host, mode 0 at 10 MHz
    logic [31:0] frame_out [8];
    logic [31:0] frame_in [8];

    task automatic spi_frame(input int words);
        logic [31:0] shift_in;
        shift_in = 32'h0;
        spi_mosi = frame_out[0][31];
        spi_cs_n = 1'b0;
        #(SPI_HALF_NS);
        for (int b = 0; b < 32 * words; b++) begin
            spi_sck = 1'b1;
            shift_in = {shift_in[30:0], spi_miso};
            if (b % 32 == 31) frame_in[b / 32] = shift_in;
            #(SPI_HALF_NS);
            spi_sck = 1'b0;
            #(SPI_LAUNCH_NS);
            spi_mosi = (b + 1 < 32 * words) ? frame_out[(b + 1) / 32][31 - (b + 1) % 32] : 1'b0;
            #(SPI_HALF_NS - SPI_LAUNCH_NS);
        end
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(SPI_GAP_NS);
    endtask

    task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
        frame_out[0] = 32'h8000_0000 | 32'(address);
        frame_out[1] = data;
        spi_frame(2);
    endtask

    // Read count registers from address, into frame_in[2] onwards
    task automatic reg_read(input logic [7:0] address, input int count);
        frame_out[0] = 32'(address);
        for (int i = 1; i < 8; i++) frame_out[i] = 32'h0;
        spi_frame(count + 2);
        check(frame_in[0] === 32'h0 && frame_in[1] === 32'h0,
              $sformatf("spi_miso gave 0x%08h and 0x%08h in the command and turnaround words", frame_in[0],
                        frame_in[1]));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // Drive a write frame in test mode, where spi_sck is replaced by clk
    // Bits go in on the clk edges that follow the rst_n release, because in test mode
    // spi_cs_n does not reset the bit counter.
    task automatic test_mode_frame();
        logic [31:0] words [4];
        words[0] = 32'h8000_0000 | 32'(REG_WATCHDOG);
        words[1] = TEST_WATCHDOG;
        words[2] = TEST_CARRIER_BASE;
        words[3] = TEST_CARRIER_STEP;
        spi_cs_n = 1'b0;
        for (int b = 0; b < 128; b++) begin
            spi_mosi = words[b / 32][31 - b % 32];
            @(posedge clk);
            #(clk_period / 4.0);
        end
        spi_mosi = 1'b0;
    endtask

    initial begin
        if (!$value$plusargs("exit=%s", exit_mode)) exit_mode = "rule";
        if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 200;
        if (exit_mode != "rule" && exit_mode != "running") begin
            $display("test_mode_change: FAIL +exit=%s, expected rule or running", exit_mode);
            $finish;
        end

        // Power up and check the functional path
        #1;
        rst_n = 1'b0;
        start_clocks(CLK_PERIOD_NS);
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        #1;
        note("power-up reset done, checking SPI before test mode");
        reg_write(REG_WATCHDOG, 32'h0000_1234);
        reg_read(REG_WATCHDOG, 1);
        expect_word("WATCHDOG before test mode", frame_in[2], 32'h0000_1234);

        // Enter test mode with rst_n low and the clocks stopped
        note("entering test mode: rst_n low, clocks stopped, test_mode high, rst_n high");
        rst_n = 1'b0;
        stop_clocks();
        test_mode = 1'b1;
        #(RESET_MIN_NS);
        rst_n = 1'b1;
        #(RESET_MIN_NS);

        // Capture at speed with a register frame, then shift random chains
        note("capture cycles with a write frame on clk");
        start_clocks(CLK_PERIOD_NS);
        test_mode_frame();
        wait_cycles(8);
        note($sformatf("%0d shift cycles at %0.0f ns with random scan and MOSI data", shift_cycles,
                       SHIFT_PERIOD_NS));
        @(negedge clk);
        clk_period = SHIFT_PERIOD_NS;
        scan_en = 1'b1;
        for (int i = 0; i < shift_cycles; i++) begin
            scan_in = 4'($urandom());
            spi_mosi = 1'($urandom());
            @(negedge clk);
        end
        scan_en = 1'b0;
        scan_in = 4'h0;
        spi_mosi = 1'b0;
        spi_cs_n = 1'b1;

        if (exit_mode == "rule") begin
            // Leave test mode as the rule states
            note("leaving test mode: clocks stopped, rst_n low, test_mode low");
            stop_clocks();
            rst_n = 1'b0;
            #10;
            test_mode = 1'b0;
            #(RESET_MIN_NS);
            note($sformatf("rst_n low for %0.0f ns after test_mode fell, starting clocks and releasing rst_n",
                           RESET_MIN_NS));
            start_clocks(CLK_PERIOD_NS);
            #1;
            rst_n = 1'b1;
        end else begin
            // Leave test mode with rst_n high and the clocks running, which the rule forbids
            note("leaving test mode with rst_n high and clk running");
            @(negedge clk);
            clk_period = CLK_PERIOD_NS;
            @(posedge clk);
            #(CLK_PERIOD_NS / 4.0);
            test_mode = 1'b0;
        end

        // Access in the first cycle after the reset ends
        watching = 1'b1;
        #1;
        note("functional start: a write frame at once, then register and STATUS reads");
        reg_write(REG_CARRIER_STEP, 32'h0000_0042);
        check(busy === 1'b0 && irq === 1'b0 && fe_en === 1'b0 && scan_out === 4'h0,
              $sformatf("busy %b, irq %b, fe_en %b, scan_out %b after leaving test mode", busy, irq, fe_en,
                        scan_out));
        reg_read(REG_ID, 1);
        expect_word("ID", frame_in[2], {ID_CODE, 8'h00}, 32'hFFFF_FF00);
        reg_read(REG_STATUS, 4);
        expect_word("STATUS", frame_in[2], 32'h0);
        expect_word("WATCHDOG", frame_in[3], WATCHDOG_RESET);
        expect_word("CARRIER_BASE", frame_in[4], 32'h0);
        expect_word("CARRIER_STEP written at once", frame_in[5], 32'h0000_0042);

        // Run an empty job list and clear its flags
        note("START of the empty job list");
        reg_write(REG_CONTROL, CMD_START);
        for (int i = 0; i < 2000 && irq !== 1'b1; i++) @(posedge clk);
        check(irq === 1'b1, "no irq within 2000 cycles of START");
        wait_cycles(64);
        check(busy === 1'b0, "busy high 64 cycles after irq");
        reg_read(REG_STATUS, 1);
        expect_word("STATUS after the empty list", frame_in[2], ST_DONE, 32'h0000_0FFF);
        reg_write(REG_STATUS, ST_FLAGS);
        check(irq === 1'b0, "irq high after the flags were cleared");
        reg_read(REG_STATUS, 1);
        expect_word("STATUS after clearing", frame_in[2], 32'h0);
        wait_cycles(20);

        note($sformatf("%0d checks, %0d failed, %0d cycles with an unknown output", checks, failures, unknown));
        if (failures == 0)
            $display("test_mode_change: PASS clean start after leaving test mode by %s", exit_mode);
        else
            $display("test_mode_change: FAIL %0d of %0d checks after leaving test mode by %s", failures, checks,
                     exit_mode);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #(2.0e6);
        $display("test_mode_change: FAIL the run did not finish within 2 ms");
        $finish;
    end

endmodule
