LOCATE COMP "link1_clk" SITE "R21";  # link 1 moved into bank 3
LOCATE COMP "link1_data[0]" SITE "R23";
LOCATE COMP "link1_data[1]" SITE "V23";
LOCATE COMP "link1_data[2]" SITE "U21";
LOCATE COMP "link1_data[3]" SITE "W23";
LOCATE COMP "link1_data[4]" SITE "W22";
LOCATE COMP "link1_data[5]" SITE "T24";
LOCATE COMP "link1_data[6]" SITE "R24";
LOCATE COMP "link1_data[7]" SITE "P25";
LOCATE COMP "link1_ready" SITE "V26";
