LOCATE COMP "link2_data[3]" SITE "K21";  # B side of row 38
