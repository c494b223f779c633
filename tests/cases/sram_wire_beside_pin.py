import sys

import def_edit

text = def_edit.read(sys.argv)
instance, outline, pins, units = def_edit.macro(text)
pin = pins["rd_out[0]"][0]
other = def_edit.net_of(text, instance, "rd_out[1]")

# a wire of another net ends 30 nm short of the pin's outer edge, in line with it
outward = -1 if outline.center().x > pin.center().x else 1
edge = pin.left if outward < 0 else pin.right
tip = edge + outward * (0.030 + 0.012)
start = (tip, pin.center().y)
end = (tip + outward * 0.2, pin.center().y)
text = def_edit.add_segment(text, other, "M4", start, end, units)
def_edit.write(sys.argv, text, f"{other} ends 30 nm from {instance}/rd_out[0]")
