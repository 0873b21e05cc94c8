LOCATE COMP "led[0]" "AB24";
