#!/usr/bin/env python3
# Mutated RTL copies for the equivalence proofs

import argparse
import pathlib
import sys

# Each mutant names its source, its module and the lines that it replaces. A
# line must read exactly as given, so that an edit of the RTL stops the script
# instead of mutating the wrong place. The mutated module is renamed with the
# suffix _mutant, so that it can sit beside the original in one miter.
MUTANTS = {
    # Survivors of the sign-off mutants check
    "spi_frame_write": {
        "file": "rtl/spi_slave.sv",
        "module": "spi_slave",
        "edits": [
            (83, "frame_write  <= 1'b0;", []),
            (87, "if (!command_done) begin", []),
            (88, "frame_write <= word_in[31];", []),
            (89, "end", []),
            (96, "end", ["    end",
                         "",
                         "    always_ff @(posedge frame_clk) begin",
                         "        if (word_end && !command_done) begin",
                         "            frame_write <= word_in[31];",
                         "        end",
                         "    end"]),
        ],
    },
    "regs_busy_mbist": {
        "file": "rtl/host_regs.sv",
        "module": "host_regs",
        "edits": [
            (136, "assign busy_now          = list_busy | mbist_running | cmd_start | cmd_mbist_start;",
             ["    assign busy_now          = list_busy | mbist_running | cmd_start | 1'b0;"]),
        ],
    },
    "canceller_next_pending": {
        "file": "rtl/canceller.sv",
        "module": "canceller",
        "edits": [
            (139, "next_pending <= 1'b0;", []),
            (142, "next_pending <= load_e2 && segment_first_e2;", []),
            (147, "end", ["    end",
                          "",
                          "    always_ff @(posedge unit_clk) begin",
                          "        next_pending <= load_e2 && segment_first_e2;",
                          "    end"]),
        ],
    },
    "results_bist_read": {
        "file": "rtl/sram_1p_512x64.sv",
        "module": "sram_1p_512x64",
        "edits": [
            (32, ".A_BIST_REN (~bist_wen),", ["        .A_BIST_REN (~1'b0),"]),
        ],
    },
    # The results unit with the mutated wrapper, since the wrapper is one level down
    "results_bist_unit": {
        "file": "rtl/peak_unit.sv",
        "module": "peak_unit",
        "edits": [
            (251, "sram_1p_512x64 u_sram (", ["    sram_1p_512x64_mutant u_sram ("]),
        ],
    },
    "sequencer_pass_freq": {
        "file": "rtl/sequencer.sv",
        "module": "sequencer",
        "edits": [
            (455, "pass_freq     <= 32'd0;", []),
            (458, "pass_freq     <= carrier_start + carrier_addend;", []),
            (462, "end", ["    end",
                          "",
                          "    always_ff @(posedge pass_clk or negedge core_rst_n) begin",
                          "        if (!core_rst_n) begin",
                          "            pass_freq <= 32'd0;",
                          "        end else if (1'b1) begin",
                          "            pass_freq <= carrier_start + carrier_addend;",
                          "        end",
                          "    end"]),
        ],
    },

    # Bad inputs, each of which its check must reject
    "spi_command_done": {
        "file": "rtl/spi_slave.sv",
        "module": "spi_slave",
        "edits": [
            (82, "command_done <= 1'b0;", []),
            (86, "command_done <= 1'b1;", []),
            (96, "end", ["    end",
                         "",
                         "    always_ff @(posedge frame_clk) begin",
                         "        if (word_end) begin",
                         "            command_done <= 1'b1;",
                         "        end",
                         "    end"]),
        ],
    },
    "spi_write_every_bit": {
        "file": "rtl/spi_slave.sv",
        "module": "spi_slave",
        "edits": [
            (103, ".enable     (write_word_end),", ["        .enable     (command_done & frame_write),"]),
        ],
    },
    "datapath_cancel_late": {
        "file": "rtl/pass_datapath.sv",
        "module": "pass_datapath",
        "edits": [
            (425, ".cancel_first    (first_s[1] && (kind_s[1] == CANCEL)),",
             ["        .cancel_first    (first_s[2] && (kind_s[2] == CANCEL)),"]),
        ],
    },
    "datapath_take_free": {
        "file": "rtl/pass_datapath.sv",
        "module": "pass_datapath",
        "edits": [
            (135, "assign take = pass_req && !shadow_valid && !pass_accept;",
             ["    assign take = !shadow_valid && !pass_accept;"]),
        ],
    },
    "datapath_early_last": {
        "file": "rtl/pass_datapath.sv",
        "module": "pass_datapath",
        "edits": [
            (280, "ms_last_e8       <= valid_s[7] && (back_count == 10'd1022);",
             ["            ms_last_e8       <= valid_s[7] && (back_count == 10'd255);"]),
        ],
    },
    "datapath_idle_shadow": {
        "file": "rtl/pass_datapath.sv",
        "module": "pass_datapath",
        "edits": [
            (338, "assign datapath_idle = (inflight == 2'd0);", ["    assign datapath_idle = !shadow_valid;"]),
        ],
    },
    "regs_busy_running": {
        "file": "rtl/host_regs.sv",
        "module": "host_regs",
        "edits": [
            (136, "assign busy_now          = list_busy | mbist_running | cmd_start | cmd_mbist_start;",
             ["    assign busy_now          = list_busy | 1'b0 | cmd_start | cmd_mbist_start;"]),
        ],
    },
    "canceller_swapped_fetch": {
        "file": "rtl/canceller.sv",
        "module": "canceller",
        "edits": [
            (157, "next_i <= amplitude_i[next_segment];", ["        next_i <= amplitude_q[next_segment];"]),
        ],
    },
    "sequencer_early_offer": {
        "file": "rtl/sequencer.sv",
        "module": "sequencer",
        "edits": [
            (336, "end else if (carrier_index == 2'd3) begin", ["                    end else if (carrier_index == 2'd2) begin"]),
        ],
    },
    "results_bist_no_write": {
        "file": "rtl/sram_1p_512x64.sv",
        "module": "sram_1p_512x64",
        "edits": [
            (31, ".A_BIST_WEN (bist_wen),", ["        .A_BIST_WEN (1'b0),"]),
        ],
    },
    "sequencer_carrier_index": {
        "file": "rtl/sequencer.sv",
        "module": "sequencer",
        "edits": [
            (456, "end else if (state == STATE_CARRIER) begin", ["        end else if (1'b1) begin"]),
        ],
    },
}


def mutate(root, name):
    mutant = MUTANTS[name]
    source = root / mutant["file"]
    lines = source.read_text().split("\n")

    # Check every edited line before changing any
    for number, old, _ in mutant["edits"]:
        if lines[number - 1].strip() != old:
            sys.exit(f"mutate: {source}:{number} reads '{lines[number - 1].strip()}', expected '{old}'")

    # Replace from the bottom up so that the line numbers hold
    for number, _, new in sorted(mutant["edits"], reverse=True):
        lines[number - 1:number] = new

    header = f"module {mutant['module']} "
    renamed = [i for i, line in enumerate(lines) if line.startswith(header)]
    if len(renamed) != 1:
        sys.exit(f"mutate: {source} has {len(renamed)} lines starting '{header}'")
    lines[renamed[0]] = lines[renamed[0]].replace(header, f"module {mutant['module']}_mutant ", 1)

    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write mutated RTL copies")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("names", nargs="*", help="mutants to write, every one by default")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    for name in args.names or MUTANTS:
        if name not in MUTANTS:
            sys.exit(f"mutate: no mutant named {name}")
        path = out / f"{name}.sv"
        path.write_text(mutate(root, name))
        print(f"mutate: wrote {path} from {MUTANTS[name]['file']}")


if __name__ == "__main__":
    main()
