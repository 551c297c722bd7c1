#!/usr/bin/env python3
import argparse
import pathlib
import sys

# Each mutant is written as the sign-off report states it, from the RTL of the checkout. Every
# replacement must match exactly once, so that a change to the RTL stops the proofs instead of
# proving them on a stale mutant.
MUTANTS = {
    # survivor 4: demand_grant inverted in the logic of context_valid alone
    "region_steering_mutant_4": ("rtl/region_steering.sv", "region_steering", [
        ("    end else if (demand_grant) begin\n      context_valid <= 1'b1;\n",
         "    end else if (demand_grant) begin\n      context_valid <= context_valid;\n"),
        ("    end else begin\n      context_entry <= context_entry & ~allocate_entry;\n",
         "    end else begin\n      context_valid <= 1'b1;\n      context_entry <= context_entry & ~allocate_entry;\n"),
    ]),
    # survivor 96: context_valid stuck at 1
    "region_steering_mutant_96": ("rtl/region_steering.sv", "region_steering", [
        ("assign target_request = context_valid && ", "assign target_request = 1'b1 && "),
    ]),
    # survivor 97: the case match for ACCESS inverted in the logic of array_way alone
    "control_registers_mutant_97": ("rtl/control_registers.sv", "control_registers", [
        ("            array_way <= write_data[11:8];\n", ""),
        ("    end else begin\n      case (state)\n",
         "    end else begin\n"
         "      if (state != ACCESS && write && byte_address == ARRAY_INDEX) begin\n"
         "        array_way <= write_data[11:8];\n"
         "      end\n"
         "      case (state)\n"),
    ]),
    # survivor 102: write_enable stuck at 0 in read_done, so a write also loads the read register;
    # the sign-off mutates way 4 alone (channel 1, position 0), and the proof puts this module there
    "sram_way_mutant_102": ("rtl/sram_way.sv", "sram_way", [
        ("      read_done <= chip_enable && !write_enable;\n", "      read_done <= chip_enable;\n"),
    ]),
    # 90 and 93 survive in some runs of the sign-off check and are proved equivalent by it in others
    # survivor 90: '!reset_n' stuck at 0 in the enable of entry 22's clock gate
    "install_filter_mutant_90": ("rtl/install_filter.sv", "install_filter", [
        (".enable(write_select[entry] || !reset_n),", ".enable(write_select[entry] || (entry == 22 ? 1'b0 : !reset_n)),"),
    ]),
    # survivor 93: reset_n stuck at 1 in the enable of entry 0's clock gate
    "install_filter_mutant_93": ("rtl/install_filter.sv", "install_filter", [
        (".enable(write_select[entry] || !reset_n),", ".enable(write_select[entry] || !(entry == 0 ? 1'b1 : reset_n)),"),
    ]),
}


def mutate(text, module, name, replacements):
    replacements = [(f"module {module} ", f"module {name} ")] + replacements
    for old, new in replacements:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"{name}: expected one match, found {count}, for {old!r}")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    for name, (source, module, replacements) in MUTANTS.items():
        text = (arguments.root / source).read_text()
        try:
            text = mutate(text, module, name, replacements)
        except ValueError as error:
            print(error, file=sys.stderr)
            return 1
        (arguments.out / f"{name}.sv").write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
