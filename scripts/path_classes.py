#!/usr/bin/env python3
# Failing endpoints by path class

import argparse
import re
import sys

# First matching rule names the class: start pattern, end pattern, class
RULES = [
    (r"scan_in", r".", "scan ports"),
    (r".", r"scan_out", "scan ports"),
    (r"^rst_n$|core_rst|u_reset", r"^axi_", "reset-gated AXI4 outputs"),
    (r"^axi_", r".", "AXI4 inputs"),
    (r".", r"^axi_", "AXI4 outputs"),
    (r"u_macro/rd_out", r"operand_|u_core\.x_|u_regfile", "SRAM read into the operand flops"),
    (r"u_macro/rd_out", r".", "SRAM read, other loads"),
    (r".", r"u_macro/", "SRAM inputs"),
    (r"operand_[ab]\d*_q", r"u_mul\d*\.", "multiply, operands to partial products"),
    (r"u_mul\d*\.(low|high)_(low|high)_q", r"u_mul\d*\.product", "multiply, partial products to product"),
    (r"u_mul\d*\.product", r"psum_q", "row adder, products to partial sum"),
    (r"u_mul\d*\.product|operand_[ab]\d*_q", r"result_q", "ALU result select"),
    (r"u_control\.operand_q", r"alu_execute_q", "lane operation into the ALU"),
    (r"row_align|rotat", r".", "rotator"),
    (r".", r"row_align|rotat", "rotator"),
    (r"u_lane\d/.*psum_q", r"u_accumulator\.u_pair", "channel hops of the reduction tree"),
    (r"u_accumulator\.u_pair\d+\.", r"u_accumulator\.u_sum\.", "pair adders"),
    (r"u_accumulator\.u_sum\.|u_accumulator\..*current_q", r"row_values_q", "accumulators"),
    (r"u_fe/|^u_core|^u_mem", r"u_lane\d/", "channel hops, front end to lanes"),
    (r"u_lane\d/", r"u_fe/", "channel hops, lanes to front end"),
    (r"acc_valid_q|acc_row_q", r"vector_data_q", "lane accumulator rows"),
    (r"u_core\.x_", r"u_core\.m_", "front-end execute stage"),
    (r"u_axi\.u_write", r".", "AXI4 write buffer"),
]


def classify(start, end):
    for start_pattern, end_pattern, name in RULES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "others"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="endpoint lists: corner delay clock slack startpoint endpoint")
    parser.add_argument("--rst", action="store_true", help="write an reStructuredText table")
    args = parser.parse_args()
    for path in args.files:
        classes = {}
        for line in open(path):
            words = line.split()
            if len(words) != 6:
                sys.exit("path classes: unparsed line in %s: %s" % (path, line.strip()))
            slack = float(words[3])
            name = classify(words[4], words[5])
            count, worst, total = classes.get(name, (0, 0.0, 0.0))
            classes[name] = (count + 1, min(worst, slack), total + slack)
        print("path classes: %s" % path)
        rows = sorted(classes.items(), key=lambda item: item[1][1])
        for name, (count, worst, total) in rows:
            print("  %-42s %6d %9.1f %11.1f" % (name, count, worst, total))
        print("  %-42s %6d %9.1f %11.1f" % ("all", sum(row[1][0] for row in rows),
                                             min([row[1][1] for row in rows] or [0.0]),
                                             sum(row[1][2] for row in rows)))


if __name__ == "__main__":
    main()
