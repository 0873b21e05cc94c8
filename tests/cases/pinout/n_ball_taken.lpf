LOCATE COMP "link1_data[6]" SITE "M1";  # N ball of link1_data[3]
