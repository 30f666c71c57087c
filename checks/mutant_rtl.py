#!/usr/bin/env python3
"""Copy the RTL and apply one mutant of the sign-off draw as a text patch."""

import argparse
import pathlib
import shutil
import sys

# number: (file, module that the proof compares, text of the design, text of the mutant)
MUTANTS = {
    11: ("dmrs_search.sv", "dmrs_search",
         "comb_address <= ENERGY_BASE + {6'd0, write_index};",
         "comb_address <= (ENERGY_BASE ^ 9'd1) + {6'd0, write_index};"),
    21: ("freq_comb.sv", "freq_comb",
         "      .enable(align_valid | amplitude_valid | product_valid),\n"
         "      .test_mode(test_mode),",
         "      .enable(align_valid | amplitude_valid | product_valid),\n"
         "      .test_mode(lane == 2 ? !test_mode : test_mode),"),
    # Yosys's mux of 'if (sample_taken)' in ARMED and CAPTURE, pin A: the value that
    # the register takes without a sample loses bit 5.
    92: ("ssb_capture.sv", "ssb_capture",
         "          end\n"
         "        end\n"
         "        COPY_IN: begin",
         "          end else begin\n"
         "            issue_index <= (issuing ? issue_index + 8'd1 : issue_index) & 8'hdf;\n"
         "          end\n"
         "        end\n"
         "        COPY_IN: begin"),
    99: ("dmrs_search.sv", "dmrs_search",
         "    if (issue_now) begin\n      operand <= sum_re[square_index][19:4];",
         "    if (1'b1) begin\n      operand <= sum_re[square_index][19:4];"),
    100: ("sss_search.sv", "sss_search",
          "end else if (state == DECIDE && !issuing && pipe_empty) begin\n"
          "      cell_id <= group_times_three + {8'd0, root};",
          "end else if (1'b1) begin\n"
          "      cell_id <= group_times_three + {8'd0, root};"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--number", type=int, required=True, choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", help="folder for the mutated copy")
    parser.add_argument("--module", action="store_true", help="print the compared module and stop")
    args = parser.parse_args()

    file_name, module, original, mutated = MUTANTS[args.number]
    if args.module:
        print(module)
        return 0
    if args.out is None:
        parser.error("--out is needed for the copy")

    source = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if out.resolve() == source.resolve():
        sys.exit("mutant_rtl: the copy must not be the RTL folder")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)

    target = out / file_name
    text = target.read_text()
    count = text.count(original)
    if count != 1:
        sys.exit(f"mutant_rtl: mutant {args.number}: the text of {file_name} is found "
                 f"{count} times, not once; the patch no longer applies")
    target.write_text(text.replace(original, mutated))
    print(f"mutant {args.number}: {file_name} patched in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
