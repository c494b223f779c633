import sys

import def_edit

text = def_edit.read(sys.argv)
instance, outline, pins, units = def_edit.macro(text)
pin = pins["rd_out[0]"][0]
other = def_edit.net_of(text, instance, "rd_out[1]")

# a wire of another net ends off the macro's corner by 20 nm in x and in y, 28 nm corner to corner
outward_x = -1 if outline.center().x > pin.center().x else 1
outward_y = -1 if outline.center().y > pin.center().y else 1
corner_x = outline.left if outward_x < 0 else outline.right
corner_y = outline.bottom if outward_y < 0 else outline.top
tip = (corner_x + outward_x * (0.020 + 0.012), corner_y + outward_y * (0.020 + 0.012))
end = (tip[0] + outward_x * 0.2, tip[1])
text = def_edit.add_segment(text, other, "M4", tip, end, units)
def_edit.write(sys.argv, text, f"{other} ends 20 nm off the corner of {instance} in x and in y")
