LOCATE COMP "link2_ready" SITE "R23";  # bank 3
