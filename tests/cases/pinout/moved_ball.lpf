LOCATE COMP "sdram_a[0]" SITE "D8";  # spare top-edge ball, breaks no bank rule
