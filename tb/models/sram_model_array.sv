// SRAM array model

module sram_model_array #(
    parameter int WIDTH = 32,
    parameter int PORTS = 2
) (
    input  wire [PORTS-1:0]            clock,
    input  wire [PORTS-1:0]            men,
    input  wire [PORTS-1:0]            wen,
    input  wire [PORTS-1:0]            ren,
    input  wire [PORTS-1:0][8:0]       address,
    input  wire [PORTS-1:0][WIDTH-1:0] data,
    input  wire [PORTS-1:0][WIDTH-1:0] mask,
    input  wire [PORTS-1:0]            bist_clock,
    input  wire [PORTS-1:0]            bist_enable,
    input  wire [PORTS-1:0]            bist_men,
    input  wire [PORTS-1:0]            bist_wen,
    input  wire [PORTS-1:0]            bist_ren,
    input  wire [PORTS-1:0][8:0]       bist_address,
    input  wire [PORTS-1:0][WIDTH-1:0] bist_data,
    input  wire [PORTS-1:0][WIDTH-1:0] bist_mask,
    output wire [PORTS-1:0][WIDTH-1:0] read_data
);

    reg [WIDTH-1:0] cells [0:511];

    // Find this macro among its neighbours
    int position;

    initial position = memory_faults::instance_index_of($sformatf("%m"));

    // Force the stuck bit into a word
    function automatic logic [WIDTH-1:0] stuck(input logic [WIDTH-1:0] word, input logic [8:0] word_address);
        memory_faults::stuck_bit_t fault;
        logic [WIDTH-1:0] result;
        fault = PORTS == 2 ? memory_faults::two_port : memory_faults::single_port;
        result = word;
        if (fault.active && fault.instance_index == position && fault.word == word_address)
            result[fault.bit_index] = fault.value;
        return result;
    endfunction

    for (genvar p = 0; p < PORTS; p++) begin : g_port
        reg [WIDTH-1:0] held;

        // Select the BIST pins while the port's BIST_EN is high
        wire             port_clock   = bist_enable[p] ? bist_clock[p]   : clock[p];
        wire             port_men     = bist_enable[p] ? bist_men[p]     : men[p];
        wire             port_wen     = bist_enable[p] ? bist_wen[p]     : wen[p];
        wire             port_ren     = bist_enable[p] ? bist_ren[p]     : ren[p];
        wire [8:0]       port_address = bist_enable[p] ? bist_address[p] : address[p];
        wire [WIDTH-1:0] port_data    = bist_enable[p] ? bist_data[p]    : data[p];
        wire [WIDTH-1:0] port_mask    = bist_enable[p] ? bist_mask[p]    : mask[p];

        // Write the unmasked bits, and with REN high also read the new word
        // The array changes after the edge, so a read of the word that the other port writes
        // in the same cycle returns the old value.
        always @(posedge port_clock) begin
            logic [WIDTH-1:0] merged;
            merged = stuck((cells[port_address] & ~port_mask) | (port_data & port_mask), port_address);
            if (port_men && port_wen) begin
                cells[port_address] <= merged;
                if (port_ren) held <= merged;
            end else if (port_men && port_ren) begin
                held <= stuck(cells[port_address], port_address);
            end
        end

        // Hold the last word read
        assign read_data[p] = held;
    end

endmodule
