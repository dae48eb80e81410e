#!/usr/bin/env python3
"""Copies the RTL and the reference model with one change to a register transfer's timing, made alike in both,
so that the bench's comparison of the block with the model cannot see it and only the transfer time check can.

    python3 scripts/transfer_time_mutant.py NAME OUT_DIR DESIGN_JSON

NAME is one of the mutants below. OUT_DIR receives the copies and files.f, the bench's file list with the copies
in place of the originals. Each change must match its text exactly once, or the copy is not the mutant.
"""
import json
import os
import sys

# name: (what it does, {file: [(text, replacement)]})
MUTANTS = {
    "core_ack_late": (
        "the core acknowledge rises one clk cycle late, and falls as before",
        {
            "rtl/xbar_reg_core.sv": [(
                "  assign ack_level = ack_q;\n",
                "  logic ack_late_q;\n"
                "  always_ff @(posedge clk) ack_late_q <= ack_q;\n"
                "  assign ack_level = ack_q & ack_late_q;\n",
            )],
            "model/table_xbar_model.sv": [
                ("  bit core_ack = 1'b0;\n", "  bit core_ack = 1'b0;\n  bit core_ack_held = 1'b0;\n"),
                ("    ack_before = core_ack;\n", "    ack_before = core_ack;\n    core_ack_held = core_ack;\n"),
                ("    ack_s1 = core_ack;\n", "    ack_s1 = core_ack && core_ack_held;\n"),
            ],
        },
    ),
    "controller_late": (
        "the register controller starts a transfer one reg_clk cycle after it could",
        {
            "rtl/xbar_reg_bridge.sv": [(
                "  assign start = idle & reg_req & core_running & ~core_ack;\n",
                "  logic req_seen_q;\n"
                "  always_ff @(posedge reg_clk) req_seen_q <= reg_req;\n"
                "  assign start = idle & reg_req & req_seen_q & core_running & ~core_ack;\n",
            )],
            "model/table_xbar_model.sv": [
                ("  bit ack_s1 = 1'b0;\n", "  bit ack_s1 = 1'b0;\n  bit req_held = 1'b0;\n"),
                ("    in_reset = !reg_rst_s2;\n    ack_seen = ack_s2;\n",
                 "    in_reset = !reg_rst_s2;\n    ack_seen = ack_s2;\n    req_seen = req_held;\n    req_held = reg_req;\n"),
                ("    bit core_reset_seen;\n    in_reset = !reg_rst_s2;",
                 "    bit core_reset_seen;\n    bit req_seen;\n    in_reset = !reg_rst_s2;"),
                ("          if (reg_req && !core_reset_seen && !ack_seen) begin\n",
                 "          if (reg_req && req_seen && !core_reset_seen && !ack_seen) begin\n"),
            ],
        },
    ),
    "ack_early": (
        "the register domain sees the core acknowledge through one flop, a reg_clk cycle early",
        {
            "rtl/xbar_reg_bridge.sv": [
                ("  assign start = idle & reg_req & core_running & ~core_ack;\n"
                 "  assign finish = request_q & core_ack;\n",
                 "  logic ack_one_q;\n"
                 "  always_ff @(posedge reg_clk) ack_one_q <= ack_level;\n"
                 "  assign start = idle & reg_req & core_running & ~ack_one_q;\n"
                 "  assign finish = request_q & ack_one_q;\n"),
            ],
            "model/table_xbar_model.sv": [
                ("    ack_seen = ack_s2;\n", "    ack_seen = ack_s1;\n"),
            ],
        },
    ),
    "head_late": (
        "the head of the entry queue claims its bank after 17 lost grant cycles, not 16",
        {
            "rtl/xbar_entry_queue.sv": [
                ("  logic [3:0] wait_q;\n", "  logic [4:0] wait_q;\n"),
                ("      wait_q <= 4'd0;\n", "      wait_q <= 5'd0;\n"),
                ("      wait_q <= wait_q + 4'd1;\n", "      wait_q <= wait_q + 5'd1;\n"),
                ("      aged_q <= (wait_q == 4'(QUEUE_AGE_LIMIT - 1));\n", "      aged_q <= (wait_q == 5'(QUEUE_AGE_LIMIT));\n"),
            ],
            "model/table_xbar_model.sv": [
                ("  localparam int AGE_LIMIT = 16;\n", "  localparam int AGE_LIMIT = 17;\n"),
            ],
        },
    ),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit("usage: transfer_time_mutant.py {%s} OUT_DIR DESIGN_JSON" % ",".join(MUTANTS))
    name, out, design_file = sys.argv[1:]
    with open(design_file) as f:
        design = json.load(f)
    files = design["files"] + design["bench"]["files"]
    what, changes = MUTANTS[name]
    for path in changes:
        if path not in files:
            sys.exit("mutant %s: %s is not among the design's and bench's files" % (name, path))
    os.makedirs(out, exist_ok=True)
    listed = []
    for path in files:
        with open(path) as f:
            text = f.read()
        for old, new in changes.get(path, []):
            count = text.count(old)
            if count != 1:
                sys.exit("mutant %s: %r found %d times in %s, expected once" % (name, old, count, path))
            text = text.replace(old, new)
        if path in changes:
            copy = os.path.join(out, os.path.basename(path))
            with open(copy, "w") as f:
                f.write(text)
            listed.append(copy)
        else:
            listed.append(path)
    with open(os.path.join(out, "files.f"), "w") as f:
        f.write("".join(p + "\n" for p in listed))
    print("mutant %s: %s, copies in %s" % (name, what, out))


if __name__ == "__main__":
    main()
