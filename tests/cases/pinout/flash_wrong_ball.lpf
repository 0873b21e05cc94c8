LOCATE COMP "flash_mosi" SITE "AD1";  # D4/MOSI2
