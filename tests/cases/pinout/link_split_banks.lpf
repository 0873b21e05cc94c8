LOCATE COMP "link3_data[7]" SITE "C23";  # bank 2
