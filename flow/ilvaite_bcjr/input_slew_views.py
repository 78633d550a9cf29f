#!/usr/bin/env python3
# ============================================================================
# input_slew_views.py : partition views with an input slew limit
# ============================================================================
# python3 flow/ilvaite_bcjr/input_slew_views.py IN.lib OUT.lib LIMIT_PS
import re
import sys

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\) \{$')


def main():
    if len(sys.argv) != 4:
        return "usage: input_slew_views.py IN.lib OUT.lib LIMIT_PS"
    source, target, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as handle:
        lines = handle.read().split("\n")
    if not any('time_unit' in line and '"1ps"' in line for line in lines):
        return "%s: time unit is not 1ps" % source

    written = []
    limited = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        written.append(line)
        match = PIN.match(line)
        if match and index + 2 < len(lines) and lines[index + 1].strip() == "direction : input;":
            clock = lines[index + 2].strip() == "clock : true;"
            written.append(lines[index + 1])
            if not clock:
                written.append("%s  max_transition : %g;" % (match.group(1), limit))
                limited += 1
            index += 2
            continue
        index += 1
    if limited == 0:
        return "%s: no input pin found" % source
    with open(target, "w") as handle:
        handle.write("\n".join(written))
    print("%s: max_transition %g ps on %d input pins" % (target, limit, limited))
    return None


if __name__ == "__main__":
    message = main()
    if message:
        print("input_slew_views: %s" % message, file=sys.stderr)
        sys.exit(1)
