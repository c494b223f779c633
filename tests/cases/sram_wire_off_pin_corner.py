import sys

import def_edit

text = def_edit.read(sys.argv)
instance, outline, pins, units = def_edit.macro(text)
pin = pins["rd_out[0]"][0]
other = def_edit.net_of(text, instance, "rd_out[1]")

# a wire of another net ends off the pin's outer corner, away from the macro's corner, by 20 nm in x and in y
outward = -1 if outline.center().x > pin.center().x else 1
inward_y = 1 if outline.center().y > pin.center().y else -1
edge = pin.left if outward < 0 else pin.right
side = pin.top if inward_y > 0 else pin.bottom
tip = (edge + outward * (0.020 + 0.012), side + inward_y * (0.020 + 0.012))
end = (tip[0] + outward * 0.2, tip[1])
text = def_edit.add_segment(text, other, "M4", tip, end, units)
def_edit.write(sys.argv, text, f"{other} ends 20 nm off the outer corner of {instance}/rd_out[0] in x and in y")
