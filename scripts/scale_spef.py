#!/usr/bin/env python3
# SPEF capacitance scaling

import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py INPUT FACTOR OUTPUT")
    source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    section = None
    scaled = 0
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET" and len(fields) == 3:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                    scaled += 1
                if keyword in ("*CAP", "*RES", "*CONN", "*END", "*D_NET"):
                    section = keyword
            elif section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            outfile.write(line)
    if scaled == 0:
        sys.exit(f"scale_spef: no net in {source}")
    print(f"scale_spef: {scaled} nets of {source} scaled by {factor}")


if __name__ == "__main__":
    main()
