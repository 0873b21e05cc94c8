LOCATE COMP "link3_ready" SITE "R21";  # C/D pair, no true LVDS driver
