#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()


def statement(instance):
    match = re.search(r"\\" + re.escape(instance) + r"\S*\s*\([^;]*;", text)
    if not match:
        sys.exit(f"{instance} not found in {source}")
    return match


# the first stage of the configuration request synchronizer takes the copy gate's clock
gate = statement("u_config_sync.u_copy_gate.u_icg")
gated_net = re.search(r"\.GCLK\(([^()]*)\)", gate.group(0)).group(1).strip()
register = statement("u_config_sync.u_req_sync.first_stage")
edited = re.sub(r"\.CLK\([^()]*\)", f".CLK({gated_net})", register.group(0), count=1)
open(target, "w").write(text[:register.start()] + edited + text[register.end():])
print(f"u_config_sync.u_req_sync.first_stage clocked from {gated_net}")
