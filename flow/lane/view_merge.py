#!/usr/bin/env python3
"""Merge the lane's views of one corner, each written with every data input
at one transition, into one view whose setup and hold constraints are tables
over the constrained pin's transition, and whose data inputs carry that
transition limit (--limit) as their max_transition.

write_timing_model gives scalar constraints, taken at the input transition
of the session that wrote them. At the top, a lane input pin reached by a
long wire sees a far slower edge than the one a view was written at, and the
lane's first cell behind the pin then takes longer: on the top of 3b9b78f the
top's own timing, read through scalar views, passed, while flat timing missed
setup by 113.6 ps at lanes[1].lane's edge registers behind pins reached at up
to 598 ps. With tables the top reads each pin's constraint at its own edge,
and the max_transition makes the top's slew repair keep every edge within
the tables.

The views must agree line for line except in the values of setup and hold
constraints; any other difference stops the merge.

usage: view_merge.py --clock clk --limit 80 --slews 10 40 ... --inputs A.lib B.lib ... --output OUT.lib
"""
import argparse
import re
import sys

TEMPLATE = "input_transition_template"


def fail(message):
    sys.stderr.write("view_merge: " + message + "\n")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--slews", type=float, nargs="+", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if len(args.slews) != len(args.inputs) or len(args.slews) < 2:
        fail("give one input view for each of at least two transitions")
    if sorted(args.slews) != args.slews or len(set(args.slews)) != len(args.slews):
        fail("the transitions must rise strictly")
    if not args.slews[0] <= args.limit <= args.slews[-1]:
        fail("the limit must lie within the transitions")

    texts = []
    for path in args.inputs:
        with open(path) as handle:
            texts.append(handle.read().split("\n"))
    count = len(texts[0])
    if any(len(lines) != count for lines in texts):
        fail("the views differ in length: " + ", ".join(str(len(lines)) for lines in texts))

    index = ", ".join("%.5f" % slew for slew in args.slews)
    out = []
    template_written = False
    group = None  # (kind, name) of the innermost pin or bus
    timing_type = None
    tables = 0
    limits = 0
    for number in range(count):
        lines = [lines[number] for lines in texts]
        line = lines[0]
        opener = re.match(r'^\s*(pin|bus)\("([^"]+)"\)\s*\{', line)
        if opener:
            group = (opener.group(1), opener.group(2))
            timing_type = None
        kind = re.match(r"^\s*timing_type\s*:\s*(\S+)\s*;", line)
        if kind:
            timing_type = kind.group(1)
        if not template_written and re.match(r"^\s*lu_table_template\(", line):
            out.append("  lu_table_template(%s) {" % TEMPLATE)
            out.append("    variable_1 : constrained_pin_transition;")
            out.append('    index_1("%s");' % index)
            out.append("  }")
            template_written = True
        if all(other == line for other in lines):
            out.append(line)
            if (group and group[0] == "pin" and group[1] != args.clock
                    and re.match(r"^\s*direction\s*:\s*input\s*;", line)):
                indent = re.match(r"^(\s*)", line).group(1)
                out.append("%smax_transition : %.5f;" % (indent, args.limit))
                limits += 1
            continue
        # a differing line must be the value of a scalar setup or hold constraint
        values = [re.match(r'^(\s*)values\("([-0-9.eE+]+)"\);\s*$', other) for other in lines]
        previous = out[-1] if out else ""
        constraint = re.match(r"^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$", previous)
        if not all(values) or not constraint or timing_type not in (
                "setup_rising", "setup_falling", "hold_rising", "hold_falling"):
            fail("line %d differs outside a setup or hold constraint: %r" % (number + 1, line.strip()))
        out[-1] = previous.replace("(scalar)", "(%s)" % TEMPLATE)
        indent = values[0].group(1)
        out.append('%sindex_1("%s");' % (indent, index))
        out.append('%svalues("%s");' % (indent, ", ".join(value.group(2) for value in values)))
        tables += 1
    if not template_written:
        fail("the views have no lu_table_template to place the new template beside")
    if tables == 0:
        fail("no constraint differs between the views: the input transition was not applied")
    if limits == 0:
        fail("no data input pin found for a max_transition")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print("view_merge: %d constraints made tables over %s ps, %d input pins limited to %.1f ps, written to %s"
          % (tables, index, limits, args.limit, args.output))


if __name__ == "__main__":
    main()
