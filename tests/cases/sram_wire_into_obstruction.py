import sys

import def_edit

text = def_edit.read(sys.argv)
instance, outline, pins, units = def_edit.macro(text)
net = def_edit.net_of(text, instance, "rd_out[0]")

x = round(outline.center().x / 0.036) * 0.036
start = (x, outline.center().y)
end = (x, outline.center().y + 1.0)
text = def_edit.add_segment(text, net, "M3", start, end, units)
def_edit.write(sys.argv, text, f"a 1 um M3 wire of {net} lies over the middle of {instance}")
