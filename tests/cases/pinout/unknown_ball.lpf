LOCATE COMP "led[2]" SITE "Z99";
