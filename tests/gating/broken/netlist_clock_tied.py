#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# a register of the detector gets its clock from a tie cell, as only a spare may
match = re.search(r"\\u_detector\.[^\s]*\$_[^\s]*\s*\([^;]*\.CLK\([^()]*\)[^;]*;", text)
if not match:
    sys.exit(f"no detector register found in {source}")
edited = re.sub(r"\.CLK\([^()]*\)", ".CLK(broken_low)", match.group(0), count=1)
tie = "  wire broken_low;\n  TIELOx1_ASAP7_75t_L broken_tie (.L(broken_low));\n"
text = text[:match.start()] + edited + text[match.end():]
text = re.sub(r"\nendmodule", "\n" + tie + "endmodule", text, count=1)
open(target, "w").write(text)
print(f"{match.group(0).split()[0]} clocked from a tie cell")
