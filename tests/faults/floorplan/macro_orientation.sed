# message macros turned so that their pins face the east strip
/ fakeram7_64x256 + FIXED/ s/) N ;/) FS ;/
