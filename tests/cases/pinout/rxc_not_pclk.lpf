LOCATE COMP "rgmii_rxc" SITE "D8";  # plain bank 0 ball
