#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# the detector's gate loses its test enable
match = re.search(r"\\u_detector\.u_state_gate\.u_icg\s*\([^;]*;", text)
if not match:
    sys.exit(f"u_detector.u_state_gate.u_icg not found in {source}")
edited = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", match.group(0), count=1)
open(target, "w").write(text[:match.start()] + edited + text[match.end():])
print("u_detector.u_state_gate.u_icg SE tied low")
