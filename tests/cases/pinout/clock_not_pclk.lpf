LOCATE COMP "link0_clk" SITE "C4";  # plain C/D pair
