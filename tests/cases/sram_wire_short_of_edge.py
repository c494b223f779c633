import sys

import def_edit

text = def_edit.read(sys.argv)
instance, outline, pins, units = def_edit.macro(text)
first, second = pins["rd_out[0]"][0], pins["rd_out[1]"][0]
other = def_edit.net_of(text, instance, "rd_out[1]")

# a wire of another net ends 50 nm short of the macro's edge, halfway between two pins
outward = -1 if outline.center().x > first.center().x else 1
edge = outline.left if outward < 0 else outline.right
tip = (edge + outward * (0.050 + 0.012), (first.center().y + second.center().y) / 2)
end = (tip[0] + outward * 0.2, tip[1])
text = def_edit.add_segment(text, other, "M4", tip, end, units)
def_edit.write(sys.argv, text, f"{other} ends 50 nm short of the edge of {instance} between rd_out[0] and rd_out[1]")
