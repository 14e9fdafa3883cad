// SRAM stuck-bit faults

`define MEMORY_FAULTS

package memory_faults;

    typedef struct {
        bit       active;
        int       instance_index;
        bit [8:0] word;
        int       bit_index;
        bit       value;
    } stuck_bit_t;

    // One fault for each macro type, cleared at time zero
    stuck_bit_t two_port    = '{active: 1'b0, instance_index: 0, word: 9'd0, bit_index: 0, value: 1'b0};
    stuck_bit_t single_port = '{active: 1'b0, instance_index: 0, word: 9'd0, bit_index: 0, value: 1'b0};

    // Index of the innermost generate loop in an instance path, or 0 outside any loop
    function automatic int instance_index_of(string path);
        int close;
        int open;
        close = -1;
        for (int i = path.len() - 1; i >= 0 && close < 0; i--)
            if (path[i] == "]") close = i;
        if (close < 0) return 0;
        open = close;
        while (open > 0 && path[open] != "[") open--;
        return path.substr(open + 1, close - 1).atoi();
    endfunction

endpackage
