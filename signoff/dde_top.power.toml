# written by flow/util/bump_sources.py from the grid in dde_top/3_pdn.odb
# 6 x 9 bumps of 50 um pitch and 25 um pads, VDD and VSS in a checkerboard
[power]
sources.VDD = [["M9", 30.280, 23.830], ["M9", 118.280, 23.830], ["M9", 224.680, 23.830], ["M9", 74.202, 73.830], ["M9", 181.480, 73.830], ["M9", 269.480, 73.830], ["M9", 30.280, 123.830], ["M9", 118.280, 123.830], ["M9", 224.680, 123.830], ["M9", 74.202, 173.830], ["M9", 181.480, 173.830], ["M9", 269.480, 173.830], ["M9", 30.280, 223.830], ["M9", 118.280, 223.830], ["M9", 224.680, 223.830], ["M9", 74.202, 273.830], ["M9", 181.480, 273.830], ["M9", 269.480, 273.830], ["M9", 30.280, 323.830], ["M9", 118.280, 323.830], ["M9", 224.680, 323.830], ["M9", 74.202, 373.830], ["M9", 181.480, 373.830], ["M9", 269.480, 373.830], ["M9", 30.280, 423.830], ["M9", 118.280, 423.830], ["M9", 224.680, 423.830]]
sources.VSS = [["M9", 72.680, 23.830], ["M9", 179.080, 23.830], ["M9", 267.080, 23.830], ["M9", 27.880, 73.830], ["M9", 135.880, 73.830], ["M9", 115.880, 73.830], ["M9", 223.880, 73.830], ["M9", 72.680, 123.830], ["M9", 179.080, 123.830], ["M9", 267.080, 123.830], ["M9", 27.880, 173.830], ["M9", 135.880, 173.830], ["M9", 115.880, 173.830], ["M9", 223.880, 173.830], ["M9", 72.680, 223.830], ["M9", 179.080, 223.830], ["M9", 267.080, 223.830], ["M9", 27.880, 273.830], ["M9", 135.880, 273.830], ["M9", 115.880, 273.830], ["M9", 223.880, 273.830], ["M9", 72.680, 323.830], ["M9", 179.080, 323.830], ["M9", 267.080, 323.830], ["M9", 27.880, 373.830], ["M9", 135.880, 373.830], ["M9", 115.880, 373.830], ["M9", 223.880, 373.830], ["M9", 72.680, 423.830], ["M9", 179.080, 423.830], ["M9", 267.080, 423.830]]
