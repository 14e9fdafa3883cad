// SRAM enable monitor

module sram_enable_monitor #(
    parameter bit STORE = 1'b1
) (
    input wire A_MEN,
    input wire A_WEN,
    input wire A_BIST_EN,
    input wire A_BIST_MEN,
    input wire A_BIST_WEN,
    input wire B_MEN,
    input wire B_BIST_EN,
    input wire B_BIST_MEN
);

    // Judge the enable and write that the kit's model selects on each port,
    // because a BIST_MEN behind a high BIST_EN opens the memory as MEN does
    wire [1:0] enable = {B_BIST_EN ? B_BIST_MEN : B_MEN, A_BIST_EN ? A_BIST_MEN : A_MEN};
    wire [1:0] bist = {B_BIST_EN, A_BIST_EN};
    wire       a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;

    int cycle = 0;
    int runs = 0;
    bit [1:0] run_open = 2'b00;
    int run_start [2];
    int run_busy [2];
    int run_writes [2];
    bit [1:0] bist_open = 2'b00;
    int bist_start [2];
    int function_cycles [2] = '{0, 0};
    int bist_cycles [2] = '{0, 0};
    string monitor_path;

    // Name the instance once, since %m inside the port loops names the loop block
    initial begin
        monitor_path = $sformatf("%m");
        $display("sram_monitor %s %s", STORE ? "store" : "results", monitor_path);
    end

    // Sample in mid-cycle, where each enable holds the value of the next SRAM edge
    always @(negedge sheetra_tb.dut.clk) begin
        for (int port = 0; port < 2; port++) begin
            // Track enable runs
            if (enable[port] && !run_open[port]) begin
                run_open[port] = 1'b1;
                run_start[port] = cycle;
                run_busy[port] = 0;
                run_writes[port] = 0;
            end
            if (!enable[port] && run_open[port]) begin
                run_open[port] = 1'b0;
                runs++;
                $display("sram_run %s %0d %0d %0d %0d %s", port ? "B" : "A", run_start[port],
                         cycle - run_start[port], run_busy[port], run_writes[port], monitor_path);
            end
            if (run_open[port]) begin
                run_busy[port] += int'(sheetra_tb.dut.busy);
                if (port == 0)
                    run_writes[port] += int'(a_write);
            end

            // Count enabled cycles by the pins that enable them
            if (enable[port]) begin
                if (bist[port])
                    bist_cycles[port]++;
                else
                    function_cycles[port]++;
            end

            // Track BIST_EN runs
            if (bist[port] && !bist_open[port]) begin
                bist_open[port] = 1'b1;
                bist_start[port] = cycle;
            end
            if (!bist[port] && bist_open[port]) begin
                bist_open[port] = 1'b0;
                $display("sram_bist %s %0d %0d %s", port ? "B" : "A", bist_start[port], cycle - bist_start[port],
                         monitor_path);
            end
        end

        cycle++;
    end

    // Report runs still open when the bench ends
    final begin
        for (int port = 0; port < 2; port++) begin
            if (run_open[port])
                $display("sram_open %s %0d %0d %s", port ? "B" : "A", run_start[port], cycle - run_start[port],
                         monitor_path);
            if (bist_open[port])
                $display("sram_bist_open %s %0d %0d %s", port ? "B" : "A", bist_start[port],
                         cycle - bist_start[port], monitor_path);
        end
        $display("sram_cycles %0d %0d %0d %0d %s", function_cycles[0], bist_cycles[0], function_cycles[1],
                 bist_cycles[1], monitor_path);
        $display("sram_monitor_end %0d %0d %s", runs, cycle, monitor_path);
    end

endmodule

bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_enable_monitor #(
    .STORE(1'b1)
) u_enable_monitor (
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .B_MEN(B_MEN),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN)
);

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_enable_monitor #(
    .STORE(1'b0)
) u_enable_monitor (
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .B_MEN(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0)
);
