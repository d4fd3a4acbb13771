# Drive the scan outputs unknown instead of low in functional mode
s/^\( *assign scan_out = \)'0;/\1'x;/
