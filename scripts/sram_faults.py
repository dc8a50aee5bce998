# Fault points of the 18 macros for the MBIST bench
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(", re.M)
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def instances(path, master):
    with open(path) as handle:
        return [name for cell, name in INSTANCE.findall(handle.read()) if cell == master]


def reference(name):
    """Write a netlist name as a Verilog identifier."""
    if name.startswith("\\"):
        return name + " "
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--strip", required=True, help="strip netlist")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Number the macros as MBIST_FAIL does: 4k+b for bank b of strip k, 16 and 17 for the sun tables
    points = {}
    strips = instances(options.top, "scd_strip")
    banks = instances(options.strip, MACRO)
    tables = instances(options.top, MACRO)
    for strip in strips:
        strip_match = re.search(r"u_strip(\d)", strip)
        for bank in banks:
            bank_match = re.search(r"g_bank\[(\d)\]", bank)
            if strip_match and bank_match:
                points[4 * int(strip_match.group(1)) + int(bank_match.group(1))] = (strip, bank)
    for table in tables:
        table_match = re.search(r"u_table(\d)", table)
        if table_match:
            points[16 + int(table_match.group(1))] = (None, table)
    print("sram_faults: %d strips, %d banks a strip, %d sun tables" % (len(strips), len(banks), len(tables)))
    if sorted(points) != list(range(18)):
        print("sram_faults: FAIL: found macros %s, expected 0 to 17" % sorted(points))
        return 1

    # Write the name table and the task that holds one bit
    lines = ["// Fault points of the 18 macros, written by scripts/sram_faults.py",
             "function automatic string sram_name(input int macro);",
             "    case (macro)"]
    for macro in range(18):
        strip, name = points[macro]
        text = (strip.lstrip("\\") + " " if strip else "") + name.lstrip("\\")
        lines.append('        %d: return "%s";' % (macro, text))
    lines += ['        default: return "none";', "    endcase", "endfunction", "",
              "task automatic force_sram_bit(input int macro, input int address, input int bit_index, input bit value);",
              "    case (macro)"]
    for macro in range(18):
        strip, name = points[macro]
        path = "dut." + (reference(strip) + "." if strip else "") + reference(name)
        lines.append("        %d: %s.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;" % (macro, path))
    lines += ['        default: fail($sformatf("no macro %0d to hold a fault in", macro));', "    endcase", "endtask", ""]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print("sram_faults: wrote %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
