#!/usr/bin/env python3
"""Mutated copy of one RTL file for the mutant proofs: mutants.py NAME OUT_DIR.

A name with -bad is a neighbour that changes an output, so that its proof must fail.
"""

import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# name: (file, original text, mutated text)
MUTANTS = {
    # layer_decoder.sv:464, '!cancel' stuck at 1 in the write-back's stage G
    "0": ("rtl/layer_decoder.sv",
          "g_valid <= f_valid && !cancel;",
          "g_valid <= f_valid && 1'b1;"),
    # stage G fed from stage F's input instead: every write-back column a cycle early
    "0-bad": ("rtl/layer_decoder.sv",
              "g_valid <= f_valid && !cancel;",
              "g_valid <= wm_valid && !cancel;"),
    # min_finder.sv:40, bit 4 of check 9's absolute value stuck at 0 in the compare with 63
    "25": ("rtl/min_finder.sv",
           "assign magnitude = (absolute > 8'd63) ? 6'd63 : absolute[5:0];",
           "assign magnitude = (((r == 9) ? (absolute & 8'hEF) : absolute) > 8'd63) ? 6'd63"
           " : absolute[5:0];"),
    # bit 6 instead, which the compare does depend on
    "25-bad": ("rtl/min_finder.sv",
               "assign magnitude = (absolute > 8'd63) ? 6'd63 : absolute[5:0];",
               "assign magnitude = (((r == 9) ? (absolute & 8'hBF) : absolute) > 8'd63) ? 6'd63"
               " : absolute[5:0];"),
    # decision_output.sv:174, issuing stuck at 0 in the read-out's busy term
    "28": ("rtl/decision_output.sv",
           "assign busy = issuing || outstanding != 3'd0;",
           "assign busy = 1'b0 || outstanding != 3'd0;"),
    # the other term stuck at 0 instead
    "28-bad": ("rtl/decision_output.sv",
               "assign busy = issuing || outstanding != 3'd0;",
               "assign busy = issuing || 1'b0;"),
}


def main(argv):
    if len(argv) != 3 or argv[1] not in MUTANTS:
        sys.exit(f"usage: {argv[0]} {{{','.join(MUTANTS)}}} OUT_DIR")
    path, original, mutated = MUTANTS[argv[1]]
    text = (ROOT / path).read_text()
    if text.count(original) != 1:
        sys.exit(f"{path}: '{original}' occurs {text.count(original)} times, expected once")
    out = pathlib.Path(argv[2])
    out.mkdir(parents=True, exist_ok=True)
    (out / pathlib.Path(path).name).write_text(text.replace(original, mutated))


if __name__ == "__main__":
    main(sys.argv)
