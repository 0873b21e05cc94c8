LOCATE COMP "led[1]" SITE "AB24";  # ball of led[0]
