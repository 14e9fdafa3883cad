// Job list and pass sequencer

module sequencer #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        cmd_start,
    input  logic        cmd_abort,
    input  logic [31:0] carrier_base,
    input  logic [31:0] carrier_step,
    input  logic [31:0] watchdog_limit,

    input  logic        job_wr_en,
    input  logic [3:0]  job_wr_index,
    input  logic        job_wr_high,
    input  logic [31:0] job_wr_data,
    input  logic [3:0]  job_rd_index,
    input  logic        job_rd_high,
    output logic [31:0] job_rd_data,

    output logic        list_busy,
    output logic [3:0]  job_index,
    output logic [15:0] pass_count,
    output logic        ev_done,
    output logic        ev_err_watchdog,
    output logic        ev_err_job,
    output logic        ev_aborted,

    output logic        fe_en,
    output logic        capture_run,
    input  logic        cap_word,
    input  logic        cap_done,
    output logic        clear_start,
    input  logic        clear_busy,

    output logic        pass_req,
    output logic [1:0]  pass_kind,
    output logic [4:0]  pass_prn,
    output logic [31:0] pass_freq,
    output logic [11:0] pass_phase,
    output logic [8:0]  pass_entry,
    output logic        pass_first,
    input  logic        pass_accept,
    input  logic        pass_done,
    input  logic        datapath_idle
);

    localparam logic [1:0] JOB_END     = 2'b00;
    localparam logic [1:0] JOB_CAPTURE = 2'b01;
    localparam logic [1:0] JOB_SEARCH  = 2'b10;

    localparam logic [1:0] KIND_SEARCH  = 2'd0;
    localparam logic [1:0] KIND_MEASURE = 2'd1;
    localparam logic [1:0] KIND_CANCEL  = 2'd2;

    localparam logic [12:0] CODE_SAMPLES = 13'd4092;
    localparam logic [12:0] PHASE_STEP   = 13'(2 * LANES);

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_WAIT,
        STATE_DECODE,
        STATE_SETTLE,
        STATE_RECORD,
        STATE_CARRIER,
        STATE_OFFER,
        STATE_ADVANCE,
        STATE_FINISH
    } state_t;

    state_t state;

    // Gate the job list
    logic list_clk;

    clock_gate u_list_gate (
        .clk_in     (clk),
        .enable     (job_wr_en),
        .test_enable(scan_en),
        .clk_out    (list_clk)
    );

    // Store job words, one gate per word
    logic [31:0] job_low  [16];
    logic [31:0] job_high [16];

    for (genvar j = 0; j < 16; j++) begin : g_entry
        logic        low_clk;
        logic        high_clk;
        logic [31:0] low_word;
        logic [31:0] high_word;

        clock_gate u_low_gate (
            .clk_in     (list_clk),
            .enable     (job_wr_en & (job_wr_index == 4'(j)) & ~job_wr_high),
            .test_enable(scan_en),
            .clk_out    (low_clk)
        );

        clock_gate u_high_gate (
            .clk_in     (list_clk),
            .enable     (job_wr_en & (job_wr_index == 4'(j)) & job_wr_high),
            .test_enable(scan_en),
            .clk_out    (high_clk)
        );

        always_ff @(posedge low_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                low_word <= 32'd0;
            end else begin
                low_word <= job_wr_data;
            end
        end

        always_ff @(posedge high_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                high_word <= 32'd0;
            end else begin
                high_word <= job_wr_data;
            end
        end

        assign job_low[j]  = low_word;
        assign job_high[j] = high_word;
    end

    // Read a word for the host
    assign job_rd_data = job_rd_high ? job_high[job_rd_index] : job_low[job_rd_index];

    // Select the current entry
    logic [4:0]  job_pointer;
    logic [63:0] job_entry;

    assign job_entry = {job_high[job_pointer[3:0]], job_low[job_pointer[3:0]]};

    // Decode the entry fields
    logic [1:0]  job_type;
    logic [8:0]  search_passes;
    logic [11:0] search_phase;
    logic [4:0]  search_bins;
    logic [3:0]  search_first_bin;
    logic [31:0] search_mask;
    logic [11:0] cancel_phase;
    logic [3:0]  cancel_bin;
    logic [4:0]  cancel_prn;
    logic [23:0] settle_cycles;
    logic [5:0]  search_bin_end;
    logic        search_valid;
    logic        cancel_valid;

    assign job_type         = job_entry[63:62];
    assign search_passes    = job_entry[61:53];
    assign search_phase     = job_entry[52:41];
    assign search_bins      = job_entry[40:36];
    assign search_first_bin = job_entry[35:32];
    assign search_mask      = job_entry[31:0];
    assign cancel_phase     = job_entry[20:9];
    assign cancel_bin       = job_entry[8:5];
    assign cancel_prn       = job_entry[4:0];
    assign settle_cycles    = job_entry[23:0];

    // The end bin is formed in six bits, so that a first bin plus bin count of up to 46 does not wrap
    assign search_bin_end = 6'(search_first_bin) + 6'(search_bins);
    assign search_valid   = (search_passes != 9'd0) && (search_bins != 5'd0) &&
                            (search_bin_end <= 6'd16) && (search_phase <= 12'd4091);
    assign cancel_valid   = cancel_phase <= 12'd4091;

    // Find the next PRN of the mask
    logic [31:0] prn_above;
    logic        first_prn_found;
    logic [4:0]  first_prn;
    logic        next_prn_found;
    logic [4:0]  next_prn;

    assign prn_above = search_mask & ~((32'd2 << pass_prn) - 32'd1);

    always_comb begin
        first_prn_found = 1'b0;
        first_prn       = 5'd0;
        for (int n = 31; n >= 0; n--) begin
            if (search_mask[n]) begin
                first_prn_found = 1'b1;
                first_prn       = 5'(n);
            end
        end
    end

    always_comb begin
        next_prn_found = 1'b0;
        next_prn       = 5'd0;
        for (int n = 31; n >= 0; n--) begin
            if (prn_above[n]) begin
                next_prn_found = 1'b1;
                next_prn       = 5'(n);
            end
        end
    end

    // Step the code phase
    logic [12:0] phase_sum;
    logic [11:0] phase_next;

    assign phase_sum  = 13'(pass_phase) + PHASE_STEP;
    assign phase_next = (phase_sum >= CODE_SAMPLES) ? 12'(phase_sum - CODE_SAMPLES) : phase_sum[11:0];

    // Run the job list
    logic        search_done;
    logic        bin_done;
    logic        last_bin;
    logic        abort_pending;
    logic        finish_err_job;
    logic        finish_err_watchdog;
    logic [8:0]  sweep_pass;
    logic [3:0]  pass_bin;
    logic [1:0]  carrier_index;
    logic [31:0] capture_count;
    logic        watchdog_expired;

    assign bin_done         = (sweep_pass + 9'd1) == search_passes;
    assign last_bin         = (6'(pass_bin) + 6'd1) == search_bin_end;
    assign search_done      = bin_done && last_bin && !next_prn_found;
    assign watchdog_expired = capture_count >= watchdog_limit;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state               <= STATE_IDLE;
            list_busy           <= 1'b0;
            job_pointer         <= 5'd0;
            job_index           <= 4'd0;
            abort_pending       <= 1'b0;
            finish_err_job      <= 1'b0;
            finish_err_watchdog <= 1'b0;
            fe_en               <= 1'b0;
            capture_run         <= 1'b0;
            clear_start         <= 1'b0;
            pass_req            <= 1'b0;
            ev_done             <= 1'b0;
            ev_err_watchdog     <= 1'b0;
            ev_err_job          <= 1'b0;
            ev_aborted          <= 1'b0;
        end else begin
            clear_start     <= 1'b0;
            ev_done         <= 1'b0;
            ev_err_watchdog <= 1'b0;
            ev_err_job      <= 1'b0;
            ev_aborted      <= 1'b0;

            if (cmd_abort && list_busy) begin
                abort_pending <= 1'b1;
            end

            case (state)
                STATE_IDLE: begin
                    if (cmd_start) begin
                        list_busy           <= 1'b1;
                        job_pointer         <= 5'd0;
                        job_index           <= 4'd0;
                        abort_pending       <= 1'b0;
                        finish_err_job      <= 1'b0;
                        finish_err_watchdog <= 1'b0;
                        state               <= STATE_WAIT;
                    end
                end

                // Start a job only when every pass before it has finished
                STATE_WAIT: begin
                    if (abort_pending || cmd_abort || job_pointer[4]) begin
                        state <= STATE_FINISH;
                    end else if (datapath_idle && !clear_busy) begin
                        state <= STATE_DECODE;
                    end
                end

                STATE_DECODE: begin
                    job_index <= job_pointer[3:0];
                    if (job_type == JOB_END) begin
                        state <= STATE_FINISH;
                    end else if (job_type == JOB_CAPTURE) begin
                        fe_en       <= 1'b1;
                        clear_start <= 1'b1;
                        state       <= STATE_SETTLE;
                    end else if (job_type == JOB_SEARCH) begin
                        if (!search_valid) begin
                            finish_err_job <= 1'b1;
                            state          <= STATE_FINISH;
                        end else if (!first_prn_found) begin
                            job_pointer <= job_pointer + 5'd1;
                            state       <= STATE_WAIT;
                        end else begin
                            state <= STATE_CARRIER;
                        end
                    end else begin
                        if (!cancel_valid) begin
                            finish_err_job <= 1'b1;
                            state          <= STATE_FINISH;
                        end else begin
                            state <= STATE_CARRIER;
                        end
                    end
                end

                STATE_SETTLE: begin
                    if (abort_pending || cmd_abort) begin
                        fe_en <= 1'b0;
                        state <= STATE_FINISH;
                    end else if (capture_count == 32'd0) begin
                        capture_run <= 1'b1;
                        state       <= STATE_RECORD;
                    end
                end

                STATE_RECORD: begin
                    if (abort_pending || cmd_abort) begin
                        fe_en       <= 1'b0;
                        capture_run <= 1'b0;
                        state       <= STATE_FINISH;
                    end else if (cap_done) begin
                        fe_en       <= 1'b0;
                        capture_run <= 1'b0;
                        job_pointer <= job_pointer + 5'd1;
                        state       <= STATE_WAIT;
                    end else if (watchdog_expired && !cap_word) begin
                        fe_en               <= 1'b0;
                        capture_run         <= 1'b0;
                        finish_err_watchdog <= 1'b1;
                        state               <= STATE_FINISH;
                    end
                end

                STATE_CARRIER: begin
                    if (abort_pending || cmd_abort) begin
                        state <= STATE_WAIT;
                    end else if (carrier_index == 2'd3) begin
                        pass_req <= 1'b1;
                        state    <= STATE_OFFER;
                    end
                end

                // Withdraw an offer that an ABORT overtakes
                STATE_OFFER: begin
                    if (pass_accept) begin
                        pass_req <= 1'b0;
                        state    <= STATE_ADVANCE;
                    end else if (abort_pending || cmd_abort) begin
                        pass_req <= 1'b0;
                        state    <= STATE_WAIT;
                    end
                end

                STATE_ADVANCE: begin
                    if (abort_pending || cmd_abort) begin
                        state <= STATE_WAIT;
                    end else if (pass_kind == KIND_MEASURE) begin
                        state <= STATE_CARRIER;
                    end else if (pass_kind == KIND_CANCEL || search_done) begin
                        job_pointer <= job_pointer + 5'd1;
                        state       <= STATE_WAIT;
                    end else begin
                        state <= STATE_CARRIER;
                    end
                end

                STATE_FINISH: begin
                    if (datapath_idle && !clear_busy) begin
                        list_busy       <= 1'b0;
                        ev_done         <= 1'b1;
                        ev_err_job      <= finish_err_job;
                        ev_err_watchdog <= finish_err_watchdog;
                        ev_aborted      <= abort_pending || cmd_abort || finish_err_watchdog;
                        state           <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Gate the pass parameters
    logic pass_load;
    logic pass_clk;

    assign pass_load = (state == STATE_DECODE) || (state == STATE_CARRIER) || (state == STATE_ADVANCE);

    clock_gate u_pass_gate (
        .clk_in     (clk),
        .enable     (pass_load),
        .test_enable(scan_en),
        .clk_out    (pass_clk)
    );

    // Sweep PRNs, bins and code phases
    always_ff @(posedge pass_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pass_kind  <= KIND_SEARCH;
            pass_prn   <= 5'd0;
            pass_bin   <= 4'd0;
            pass_phase <= 12'd0;
            pass_first <= 1'b0;
            sweep_pass <= 9'd0;
        end else if (state == STATE_DECODE) begin
            sweep_pass <= 9'd0;
            pass_first <= 1'b1;
            if (job_type == JOB_SEARCH) begin
                pass_kind  <= KIND_SEARCH;
                pass_prn   <= first_prn;
                pass_bin   <= search_first_bin;
                pass_phase <= search_phase;
            end else begin
                pass_kind  <= KIND_MEASURE;
                pass_prn   <= cancel_prn;
                pass_bin   <= cancel_bin;
                pass_phase <= cancel_phase;
            end
        end else if (state == STATE_ADVANCE) begin
            if (pass_kind == KIND_MEASURE) begin
                pass_kind  <= KIND_CANCEL;
                pass_first <= 1'b0;
            end else if (!bin_done) begin
                sweep_pass <= sweep_pass + 9'd1;
                pass_phase <= phase_next;
                pass_first <= 1'b0;
            end else if (!last_bin) begin
                sweep_pass <= 9'd0;
                pass_bin   <= pass_bin + 4'd1;
                pass_phase <= search_phase;
                pass_first <= 1'b1;
            end else begin
                sweep_pass <= 9'd0;
                pass_prn   <= next_prn;
                pass_bin   <= search_first_bin;
                pass_phase <= search_phase;
                pass_first <= 1'b1;
            end
        end
    end

    assign pass_entry = {pass_prn, pass_bin};

    // Form the carrier word by shift and add
    logic [31:0] carrier_start;
    logic [31:0] carrier_addend;

    assign carrier_start  = (carrier_index == 2'd0) ? carrier_base : pass_freq;
    assign carrier_addend = pass_bin[carrier_index] ? (carrier_step << carrier_index) : 32'd0;

    always_ff @(posedge pass_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            carrier_index <= 2'd0;
            pass_freq     <= 32'd0;
        end else if (state == STATE_CARRIER) begin
            carrier_index <= carrier_index + 2'd1;
            pass_freq     <= carrier_start + carrier_addend;
        end else begin
            carrier_index <= 2'd0;
        end
    end

    // Count the settle time and the watchdog
    logic capture_active;
    logic capture_clk;

    assign capture_active = (state == STATE_DECODE) || (state == STATE_SETTLE) || (state == STATE_RECORD);

    clock_gate u_capture_gate (
        .clk_in     (clk),
        .enable     (capture_active),
        .test_enable(scan_en),
        .clk_out    (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_count <= 32'd0;
        end else if (state == STATE_DECODE) begin
            capture_count <= 32'(settle_cycles);
        end else if (state == STATE_SETTLE) begin
            capture_count <= (capture_count == 32'd0) ? 32'd0 : capture_count - 32'd1;
        end else if (cap_word) begin
            capture_count <= 32'd0;
        end else begin
            capture_count <= capture_count + 32'd1;
        end
    end

    // Count finished passes
    logic count_clk;

    clock_gate u_count_gate (
        .clk_in     (clk),
        .enable     (pass_done | cmd_start),
        .test_enable(scan_en),
        .clk_out    (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pass_count <= 16'd0;
        end else if (cmd_start && !list_busy) begin
            pass_count <= 16'd0;
        end else if (pass_done) begin
            pass_count <= pass_count + 16'd1;
        end
    end

endmodule
