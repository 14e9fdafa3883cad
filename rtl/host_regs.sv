// Host register file

module host_regs #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        hs_rst_n,
    input  logic        scan_en,

    input  logic        wr_toggle,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_req_toggle,
    input  logic [7:0]  rd_addr,
    output logic        rd_ack_toggle,
    output logic [31:0] rd_data,

    output logic        core_reset_req,
    output logic        cmd_start,
    output logic        cmd_abort,
    output logic        cmd_mbist_start,
    output logic [31:0] carrier_base,
    output logic [31:0] carrier_step,
    output logic [31:0] watchdog_limit,

    output logic        job_wr_en,
    output logic [3:0]  job_wr_index,
    output logic        job_wr_high,
    output logic [31:0] job_wr_data,
    output logic [3:0]  job_rd_index,
    output logic        job_rd_high,
    input  logic [31:0] job_rd_data,

    input  logic        list_busy,
    input  logic [3:0]  job_index,
    input  logic [15:0] pass_count,
    input  logic        ev_done,
    input  logic        ev_err_watchdog,
    input  logic        ev_err_job,
    input  logic        ev_aborted,
    input  logic        mbist_running,
    input  logic        ev_mbist_done,
    input  logic        ev_mbist_fail,

    output logic        res_req,
    output logic [8:0]  res_addr,
    input  logic        res_ack,
    input  logic [63:0] res_data,
    input  logic [19:0] cancel_power,
    input  logic [19:0] cancel_residual,

    output logic        irq,
    output logic        busy
);

    localparam logic [7:0] ADDR_ID              = 8'h00;
    localparam logic [7:0] ADDR_CONTROL         = 8'h01;
    localparam logic [7:0] ADDR_STATUS          = 8'h02;
    localparam logic [7:0] ADDR_WATCHDOG        = 8'h03;
    localparam logic [7:0] ADDR_CARRIER_BASE    = 8'h04;
    localparam logic [7:0] ADDR_CARRIER_STEP    = 8'h05;
    localparam logic [7:0] ADDR_RESULT_ADDR     = 8'h06;
    localparam logic [7:0] ADDR_RESULT_LO       = 8'h07;
    localparam logic [7:0] ADDR_RESULT_HI       = 8'h08;
    localparam logic [7:0] ADDR_CANCEL_POWER    = 8'h09;
    localparam logic [7:0] ADDR_CANCEL_RESIDUAL = 8'h0A;
    localparam logic [7:0] ADDR_JOB             = 8'h10;

    // Device code in ID bits 31:16 and the revision in bits 15:8. The revision counts in
    // binary from 1, the layers of releases 1.0 and 1.1, and goes up by one with each release
    // that changes any layer.
    localparam logic [15:0] DEVICE_CODE = 16'h5342;
    localparam logic [7:0]  REVISION    = 8'h03;
    localparam logic [23:0] CHIP_ID     = {DEVICE_CODE, REVISION};
    localparam logic [7:0]  LANE_COUNT = 8'(LANES);

    // Receive write words
    // The synchronizer and edge flops run through a core reset, so a word that lands during
    // the reset is seen and dropped there instead of being taken afterwards.
    logic wr_toggle_sync;
    logic wr_toggle_seen;
    logic wr_strobe;

    sync_2ff u_wr_sync (
        .clk     (clk),
        .rst_n   (hs_rst_n),
        .data_in (wr_toggle),
        .data_out(wr_toggle_sync)
    );

    always_ff @(posedge clk or negedge hs_rst_n) begin
        if (!hs_rst_n) begin
            wr_toggle_seen <= 1'b0;
        end else begin
            wr_toggle_seen <= wr_toggle_sync;
        end
    end

    assign wr_strobe = (wr_toggle_sync ^ wr_toggle_seen) & core_rst_n;

    // Decode writes
    // Job words sit at 0x10 to 0x2F, so the entry index is taken from the offset to 0x10.
    logic [7:0] wr_job_offset;
    logic       job_write_addr;
    logic       write_control;
    logic write_status;
    logic write_watchdog;
    logic write_carrier_base;
    logic write_carrier_step;
    logic write_result_addr;
    logic write_job;

    assign wr_job_offset  = wr_addr - ADDR_JOB;
    assign job_write_addr = wr_job_offset[7:5] == 3'b000;

    assign write_control      = wr_strobe & (wr_addr == ADDR_CONTROL);
    assign write_status       = wr_strobe & (wr_addr == ADDR_STATUS);
    assign write_watchdog     = wr_strobe & (wr_addr == ADDR_WATCHDOG);
    assign write_carrier_base = wr_strobe & (wr_addr == ADDR_CARRIER_BASE);
    assign write_carrier_step = wr_strobe & (wr_addr == ADDR_CARRIER_STEP);
    assign write_result_addr  = wr_strobe & (wr_addr == ADDR_RESULT_ADDR);
    assign write_job          = wr_strobe & job_write_addr;

    // Resolve CONTROL commands
    logic busy_now;
    logic control_reset;
    logic control_abort;
    logic start_request;
    logic mbist_request;
    logic start_refused;
    logic mbist_refused;
    logic job_write_refused;
    logic result_refused;

    assign busy_now          = list_busy | mbist_running | cmd_start | cmd_mbist_start;
    assign control_reset     = write_control & wr_data[2];
    assign control_abort     = write_control & ~wr_data[2] & wr_data[1];
    assign start_request     = write_control & ~wr_data[2] & ~wr_data[1] & wr_data[0];
    assign mbist_request     = write_control & ~wr_data[2] & ~wr_data[1] & wr_data[3];
    assign start_refused     = start_request & busy_now;
    assign mbist_refused     = mbist_request & (busy_now | wr_data[0]);
    assign job_write_refused = write_job & busy_now;
    assign result_refused    = write_result_addr & mbist_running;

    // Register command pulses
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_reset_req  <= 1'b0;
            cmd_abort       <= 1'b0;
            cmd_start       <= 1'b0;
            cmd_mbist_start <= 1'b0;
            res_req         <= 1'b0;
            job_wr_en       <= 1'b0;
            job_wr_index    <= 4'd0;
            job_wr_high     <= 1'b0;
        end else begin
            core_reset_req  <= control_reset;
            cmd_abort       <= control_abort;
            cmd_start       <= start_request & ~start_refused;
            cmd_mbist_start <= mbist_request & ~mbist_refused;
            res_req         <= write_result_addr & ~result_refused;
            job_wr_en       <= write_job & ~job_write_refused;
            job_wr_index    <= wr_job_offset[4:1];
            job_wr_high     <= wr_job_offset[0];
        end
    end

    // The SPI word stays unchanged for 31 SPI periods, well past the job list write
    assign job_wr_data = wr_data;

    // Update STATUS flags
    // A flag that is set in the same cycle as its W1C write stays set.
    logic [10:1] status_flags;
    logic [10:1] status_set;
    logic [10:1] status_clear;
    logic [10:1] status_next;

    assign status_set[1]  = ev_done;
    assign status_set[2]  = ev_err_watchdog;
    assign status_set[3]  = job_write_refused;
    assign status_set[4]  = start_refused;
    assign status_set[5]  = mbist_refused;
    assign status_set[6]  = ev_err_job;
    assign status_set[7]  = result_refused;
    assign status_set[8]  = ev_aborted;
    assign status_set[9]  = ev_mbist_done;
    assign status_set[10] = ev_mbist_fail;

    // irq follows DONE and MBIST_DONE from their next state, and the four refusal flags
    // from their register outputs, one cycle after the flag (interface specification,
    // Interrupt).
    logic irq_refusal;

    assign irq_refusal  = status_flags[3] | status_flags[4] | status_flags[5] | status_flags[7];
    assign status_clear = write_status ? wr_data[10:1] : 10'd0;
    assign status_next  = (status_flags & ~status_clear) | status_set;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_flags <= 10'd0;
            irq          <= 1'b0;
            busy         <= 1'b0;
        end else begin
            status_flags <= status_next;
            irq          <= status_next[1] | status_next[9] | irq_refusal;
            busy         <= list_busy | mbist_running;
        end
    end

    // Hold the watchdog limit
    // The register keeps the limit with bit 15 inverted, so every flop resets to zero and a
    // simulation that starts its flops at zero behind a closed gate still reads 32768.
    localparam logic [31:0] WATCHDOG_RESET = 32'd32768;

    logic        watchdog_clk;
    logic [31:0] watchdog_stored;

    clock_gate u_watchdog_gate (
        .clk_in     (clk),
        .enable     (write_watchdog),
        .test_enable(scan_en),
        .clk_out    (watchdog_clk)
    );

    always_ff @(posedge watchdog_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            watchdog_stored <= 32'd0;
        end else begin
            watchdog_stored <= wr_data ^ WATCHDOG_RESET;
        end
    end

    assign watchdog_limit = watchdog_stored ^ WATCHDOG_RESET;

    // Hold the carrier words
    logic carrier_base_clk;
    logic carrier_step_clk;

    clock_gate u_carrier_base_gate (
        .clk_in     (clk),
        .enable     (write_carrier_base),
        .test_enable(scan_en),
        .clk_out    (carrier_base_clk)
    );

    clock_gate u_carrier_step_gate (
        .clk_in     (clk),
        .enable     (write_carrier_step),
        .test_enable(scan_en),
        .clk_out    (carrier_step_clk)
    );

    always_ff @(posedge carrier_base_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            carrier_base <= 32'd0;
        end else begin
            carrier_base <= wr_data;
        end
    end

    always_ff @(posedge carrier_step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            carrier_step <= 32'd0;
        end else begin
            carrier_step <= wr_data;
        end
    end

    // Hold the result address
    logic result_addr_clk;

    clock_gate u_result_addr_gate (
        .clk_in     (clk),
        .enable     (write_result_addr & ~result_refused),
        .test_enable(scan_en),
        .clk_out    (result_addr_clk)
    );

    always_ff @(posedge result_addr_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            res_addr <= 9'd0;
        end else begin
            res_addr <= wr_data[8:0];
        end
    end

    // Copy the results entry
    logic        result_copy_clk;
    logic [63:0] result_copy;

    clock_gate u_result_copy_gate (
        .clk_in     (clk),
        .enable     (res_ack),
        .test_enable(scan_en),
        .clk_out    (result_copy_clk)
    );

    always_ff @(posedge result_copy_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            result_copy <= 64'd0;
        end else begin
            result_copy <= res_data;
        end
    end

    // Receive read requests
    logic rd_toggle_sync;
    logic rd_toggle_seen;
    logic rd_strobe;

    sync_2ff u_rd_sync (
        .clk     (clk),
        .rst_n   (hs_rst_n),
        .data_in (rd_req_toggle),
        .data_out(rd_toggle_sync)
    );

    always_ff @(posedge clk or negedge hs_rst_n) begin
        if (!hs_rst_n) begin
            rd_toggle_seen <= 1'b0;
        end else begin
            rd_toggle_seen <= rd_toggle_sync;
        end
    end

    assign rd_strobe = rd_toggle_sync ^ rd_toggle_seen;

    // Select the read value
    logic [31:0] status_word;
    logic [31:0] read_value;

    assign status_word = {pass_count, job_index, mbist_running, status_flags, busy};

    logic [7:0] rd_job_offset;

    assign rd_job_offset = rd_addr - ADDR_JOB;
    assign job_rd_index  = rd_job_offset[4:1];
    assign job_rd_high   = rd_job_offset[0];

    always_comb begin
        read_value = 32'd0;
        case (rd_addr)
            ADDR_ID:              read_value = {CHIP_ID, LANE_COUNT};
            ADDR_STATUS:          read_value = status_word;
            ADDR_WATCHDOG:        read_value = watchdog_limit;
            ADDR_CARRIER_BASE:    read_value = carrier_base;
            ADDR_CARRIER_STEP:    read_value = carrier_step;
            ADDR_RESULT_ADDR:     read_value = {23'd0, res_addr};
            ADDR_RESULT_LO:       read_value = result_copy[31:0];
            ADDR_RESULT_HI:       read_value = result_copy[63:32];
            ADDR_CANCEL_POWER:    read_value = {12'd0, cancel_power};
            ADDR_CANCEL_RESIDUAL: read_value = {12'd0, cancel_residual};
            default: begin
                if (rd_job_offset[7:5] == 3'b000) begin
                    read_value = job_rd_data;
                end
            end
        endcase
    end

    // Answer reads
    // Every request is answered, with zero while the core is in reset, so that the two
    // toggles stay equal and a later read is not taken as already answered.
    logic read_data_clk;

    clock_gate u_read_data_gate (
        .clk_in     (clk),
        .enable     (rd_strobe),
        .test_enable(scan_en),
        .clk_out    (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge hs_rst_n) begin
        if (!hs_rst_n) begin
            rd_data <= 32'd0;
        end else begin
            rd_data <= core_rst_n ? read_value : 32'd0;
        end
    end

    // Flip the acknowledge one cycle after the data
    always_ff @(posedge clk or negedge hs_rst_n) begin
        if (!hs_rst_n) begin
            rd_ack_toggle <= 1'b0;
        end else begin
            rd_ack_toggle <= rd_toggle_seen;
        end
    end

endmodule
