# DRC windows that none of the 51 draws on release 1.1's GDS reached, as scripts/drc_windows.py listed them
# (column 0 at the west edge, row 0 at the south edge). Spare groups keep clear of them.
column 24 row  0
column  1 row  1
column  2 row  1
column  3 row  1
column 18 row  1
column  3 row  2
column  8 row  2
column 11 row  2
column 17 row  2
column  6 row  3
column  8 row  3
column 11 row  3
column  3 row  4
column  8 row  4
column 17 row  4
column 22 row  4
column 23 row  4
column 17 row  5
column 17 row  6
column 22 row  6
column  6 row  7
column 17 row  7
column  0 row  8
column  3 row  8
column  6 row  8
column 14 row  8
column  2 row  9
column  3 row  9
column  9 row  9
column 19 row  9
column  8 row 10
column 19 row 10
column  3 row 11
column 14 row 11
column 19 row 11
column  3 row 12
column 14 row 12
column  8 row 13
column 15 row 13
column 19 row 13
column  6 row 14
column  8 row 14
column 24 row 14
column  7 row 15
column 10 row 15
column 15 row 15
column 22 row 15
column 24 row 15
column 19 row 16
column 23 row 16
