#!/usr/bin/env python3
# ==============================================================================
# mutate.py  Writes a mutated copy of one RTL module
# ==============================================================================
"""Copy one module of rtl/ with a single mutation applied.

The copy's module is renamed NAME_mutant, so that it can stand beside the
original in one Yosys design. Every edit must match the RTL text exactly once,
so that a change of the RTL stops the proof instead of mutating the wrong line.

Usage:
  mutate.py --rtl rtl --mutation 93 --out build/proofs/93/mutant.v
"""

import argparse
import re
import sys

# Survivors of the mutants check and one fault per module
MUTATIONS = {
    "93": {
        "module": "me_subpel_control",
        "line": 233,
        "edits": [(
            "        WAIT: begin\n"
            "          if (result_valid && result_index == 3'd3) begin\n"
            "            diagonal <= {pair_better[19:10], better_x};\n",
            "        WAIT: begin\n"
            "          diagonal <= {pair_better[19:10], better_x};\n"
            "          if (result_valid && result_index == 3'd3) begin\n",
        )],
    },
    "94": {
        "module": "me_decision",
        "line": 215,
        "edits": [(
            "    if (begin_mb) begin\n"
            "      above_left_vector <= above_blocks[79:60];\n"
            "      above_left_split <= above_split;\n",
            "    above_left_vector <= above_blocks[79:60];\n"
            "    if (begin_mb) begin\n"
            "      above_left_split <= above_split;\n",
        )],
    },
    "102": {
        "module": "me_decision",
        "line": 570,
        "edits": [(
            "    end else if (decide) begin\n"
            "      mode <= whole_mode_chosen ? 3'd0 : {1'b0, best_split} + 3'd1;\n"
            "      result_x <= context_x;\n"
            "      result_y <= context_y;\n"
            "      result_best <= pred_best;\n"
            "    end\n",
            "    end else begin\n"
            "      if (!decide)\n"
            "        mode <= whole_mode_chosen ? 3'd0 : {1'b0, best_split} + 3'd1;\n"
            "      if (decide) begin\n"
            "        result_x <= context_x;\n"
            "        result_y <= context_y;\n"
            "        result_best <= pred_best;\n"
            "      end\n"
            "    end\n",
        )],
    },
    "106": {
        "module": "me_decision",
        "line": 203,
        "edits": [(
            "      if (finish_step == 2'd1 || finish_step == 2'd2) begin\n"
            "        store_enable <= context_y[0] ? 2'b10 : 2'b01;\n"
            "        store_write <= 1'b1;\n"
            "        store_address <= {context_x[6:0], finish_step == 2'd2};\n"
            "        store_data <= (finish_step == 2'd1) ?\n"
            "                      {3'd0, final_split, final_above[59:0]} :\n"
            "                      {44'd0, final_above[79:60]};\n"
            "      end\n",
            "      if (finish_step == 2'd1 || finish_step == 2'd2) begin\n"
            "        store_enable <= context_y[0] ? 2'b10 : 2'b01;\n"
            "        store_write <= 1'b1;\n"
            "        store_address <= {context_x[6:0], finish_step == 2'd2};\n"
            "        store_data <= (finish_step == 2'd1) ?\n"
            "                      {3'd0, final_split, final_above[59:0]} :\n"
            "                      {44'd0, final_above[79:60]};\n"
            "      end else begin\n"
            "        store_enable[1] <= 1'b1;\n"
            "      end\n",
        )],
    },

    "27": {
        "module": "sram_2p_256x32",
        "line": 66,
        "edits": [(
            "  always @(posedge clk)\n"
            "    read_done <= rd_en;\n",
            "  always @(posedge clk)\n"
            "    read_done <= 1'b1;\n",
        )],
    },

    # Faults that change an output, to see each flow fail
    "fault_subpel": {
        "module": "me_subpel_control",
        "line": 186,
        "edits": [(
            "      search_done <= reads_pending & sub_ready & ~sub_request;\n",
            "      search_done <= reads_pending & ~sub_ready & ~sub_request;\n",
        )],
    },
    "fault_bank": {
        "module": "sram_2p_256x32",
        "line": 66,
        "edits": [(
            "  always @(posedge clk)\n"
            "    read_done <= rd_en;\n",
            "  always @(posedge clk)\n"
            "    read_done <= 1'b0;\n",
        )],
    },
    "fault_decision": {
        "module": "me_decision",
        "line": 272,
        "edits": [(
            "    else if (predictor_done)\n"
            "      pred_valid <= 1'b1;\n",
            "    else if (!predictor_done)\n"
            "      pred_valid <= 1'b1;\n",
        )],
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--mutation", required=True, choices=sorted(MUTATIONS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    mutation = MUTATIONS[args.mutation]
    module = mutation["module"]
    with open(f"{args.rtl}/{module}.v") as source:
        text = source.read()

    for old, new in mutation["edits"]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: edit for {args.mutation} matches {count} times in {module}.v")
        start_line = text[:text.index(old)].count("\n") + 1
        end_line = start_line + old.count("\n")
        if not start_line <= mutation["line"] <= end_line:
            sys.exit(f"mutate.py: edit for {args.mutation} is at lines {start_line}-{end_line}, "
                     f"not at line {mutation['line']}")
        text = text.replace(old, new)

    text, renamed = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutate.py: module {module} not found once")

    with open(args.out, "w") as target:
        target.write(text)
    print(f"mutation {args.mutation}: {module}.v line {mutation['line']} -> {args.out}")


if __name__ == "__main__":
    main()
