SYSCONFIG CONFIG_IOVOLTAGE=2.5;
