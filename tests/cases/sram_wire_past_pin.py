import sys

import def_edit

text = def_edit.read(sys.argv)
instance, outline, pins, units = def_edit.macro(text)
pin = pins["rd_out[0]"][0]
net = def_edit.net_of(text, instance, "rd_out[0]")

# the wire ends 10 nm past the pin's inner edge, towards the supply strap in line with it
inward = 1 if outline.center().x > pin.center().x else -1
start = (pin.center().x, pin.center().y)
end = (pin.center().x + inward * 0.010, pin.center().y)
text = def_edit.add_segment(text, net, "M4", start, end, units)
def_edit.write(sys.argv, text, f"{net} runs 10 nm past {instance}/rd_out[0]")
