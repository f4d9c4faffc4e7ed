#!/usr/bin/env python3
"""Mutant copies for the proofs"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# name: (file, [(text, replacement, times the text appears), ...])
CHANGES = {
    # empty slot of u_merge.arriving with position bit 5 (bit 9) set
    "empty_slot": ("rtl/stub_merge.sv", [
        ("partition_stub_i[k] : {6'b000000, NO_BEND};",
         "partition_stub_i[k] : {6'b100000, NO_BEND};", 1),
    ]),
    # read_done_q inverted where both hold gates read it, on the whole read
    # path and on the hit pipeline alone
    "read_done": ("rtl/hit_pipeline.sv", [
        ("    .enable_i(read_done_q),\n", "    .enable_i(!read_done_q),\n", 2),
    ]),
    "read_hold": ("rtl/hit_pipeline.sv", [
        ("    .enable_i(read_done_q),\n", "    .enable_i(!read_done_q),\n", 2),
    ]),
    # the design's own readout, which a visible mutant can replace
    "read_window": ("rtl/readout.sv", []),
    "read_pins": ("rtl/readout.sv", []),
    # crossing_q loses its reset and samples crossing_i at every edge
    "crossing_reset": ("rtl/strip_input.sv", [
        ("      crossing_q <= 1'b0;\n", "", 1),
        ("      crossing_q <= crossing_i;\n", "", 1),
        ("  // capture the crossing\n",
         "  always_ff @(posedge clk_i) begin\n"
         "    crossing_q <= crossing_i;\n"
         "  end\n\n"
         "  // capture the crossing\n", 1),
    ]),

    # Visible mutants of the same files, to see each proof fail: the empty
    # slot's bend, the byte
    # select of the read path, the reset value of captured_o, the hold
    # registers loading at the read edge, every partition's bytes taken one
    # byte early and the read request leaving at step 35 of an event.
    "empty_slot_bend": ("rtl/stub_merge.sv", [
        ("partition_stub_i[k] : {6'b000000, NO_BEND};",
         "partition_stub_i[k] : {6'b000000, 4'b1001};", 1),
    ]),
    "read_select": ("rtl/hit_pipeline.sv", [
        ("      corr_pick_d <= corr_pick_q;\n", "      corr_pick_d <= !corr_pick_q;\n", 1),
    ]),
    "captured_reset": ("rtl/strip_input.sv", [
        ("      captured_o <= 1'b0;\n", "      captured_o <= 1'b1;\n", 1),
    ]),
    "read_early": ("rtl/hit_pipeline.sv", [
        ("    .enable_i(read_done_q),\n", "    .enable_i(sram_read_q),\n", 2),
    ]),
    "byte_early": ("rtl/readout.sv", [
        ("  assign partition = 2'((byte_q - 7'd4) >> 4);\n",
         "  assign partition = 2'((byte_q - 7'd3) >> 4);\n", 1),
    ]),
    "request_late": ("rtl/readout.sv", [
        ("      read_req_q <= take;\n", "      read_req_q <= busy_q && step_q == 7'd35;\n", 1),
    ]),
}


def main():
    sys.stdout.reconfigure(line_buffering=True)
    if len(sys.argv) != 3 or sys.argv[1] not in CHANGES:
        print(f"usage: mutate.py {{{','.join(CHANGES)}}} OUT_DIR", file=sys.stderr)
        return 2
    name, out_dir = sys.argv[1], pathlib.Path(sys.argv[2])
    path, edits = CHANGES[name]
    source = (ROOT / path).read_text()

    # Stop when the RTL has moved, rather than prove another change.
    for text, replacement, times in edits:
        found = source.count(text)
        if found != times:
            print(f"mutate.py: {name}: {text.strip()!r} appears {found} times in {path}, expected {times}", file=sys.stderr)
            return 1
        source = source.replace(text, replacement)

    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / pathlib.Path(path).name
    target.write_text(source)
    print(f"mutate.py: {name}: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
