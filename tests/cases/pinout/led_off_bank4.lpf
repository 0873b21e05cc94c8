LOCATE COMP "led[3]" SITE "D8";  # bank 0
