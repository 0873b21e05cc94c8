LOCATE COMP "sdram_we_n" SITE "AD26";  # bank 4
