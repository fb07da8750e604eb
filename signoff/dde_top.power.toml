# written by flow/util/bump_sources.py from the grid in dde_top/6_final.odb
# 6 x 9 bumps of 50 um pitch and 25 um pads, VDD and VSS in a checkerboard,
# each pad a row of points a strap's width apart along every strap of its rail under it
[power]
sources.VDD = [["M9", 31.080, 12.630], ["M9", 31.080, 14.230], ["M9", 31.080, 15.830], ["M9", 31.080, 17.430], ["M9", 31.080, 19.030], ["M9", 31.080, 20.630], ["M9", 31.080, 22.230], ["M9", 31.080, 23.830], ["M9", 31.080, 25.430], ["M9", 31.080, 27.030], ["M9", 31.080, 28.630], ["M9", 31.080, 30.230], ["M9", 31.080, 31.830], ["M9", 31.080, 33.430], ["M9", 31.080, 35.030], ["M9", 117.480, 12.630], ["M9", 117.480, 14.230], ["M9", 117.480, 15.830], ["M9", 117.480, 17.430], ["M9", 117.480, 19.030], ["M9", 117.480, 20.630], ["M9", 117.480, 22.230], ["M9", 117.480, 23.830], ["M9", 117.480, 25.430], ["M9", 117.480, 27.030], ["M9", 117.480, 28.630], ["M9", 117.480, 30.230], ["M9", 117.480, 31.830], ["M9", 117.480, 33.430], ["M9", 117.480, 35.030], ["M9", 225.480, 12.630], ["M9", 225.480, 14.230], ["M9", 225.480, 15.830], ["M9", 225.480, 17.430], ["M9", 225.480, 19.030], ["M9", 225.480, 20.630], ["M9", 225.480, 22.230], ["M9", 225.480, 23.830], ["M9", 225.480, 25.430], ["M9", 225.480, 27.030], ["M9", 225.480, 28.630], ["M9", 225.480, 30.230], ["M9", 225.480, 31.830], ["M9", 225.480, 33.430], ["M9", 225.480, 35.030], ["M9", 74.280, 62.630], ["M9", 74.280, 64.230], ["M9", 74.280, 65.830], ["M9", 74.280, 67.430], ["M9", 74.280, 69.030], ["M9", 74.280, 70.630], ["M9", 74.280, 72.230], ["M9", 74.280, 73.830], ["M9", 74.280, 75.430], ["M9", 74.280, 77.030], ["M9", 74.280, 78.630], ["M9", 74.280, 80.230], ["M9", 74.280, 81.830], ["M9", 74.280, 83.430], ["M9", 74.280, 85.030], ["M9", 182.280, 62.630], ["M9", 182.280, 64.230], ["M9", 182.280, 65.830], ["M9", 182.280, 67.430], ["M9", 182.280, 69.030], ["M9", 182.280, 70.630], ["M9", 182.280, 72.230], ["M9", 182.280, 73.830], ["M9", 182.280, 75.430], ["M9", 182.280, 77.030], ["M9", 182.280, 78.630], ["M9", 182.280, 80.230], ["M9", 182.280, 81.830], ["M9", 182.280, 83.430], ["M9", 182.280, 85.030], ["M9", 268.680, 62.630], ["M9", 268.680, 64.230], ["M9", 268.680, 65.830], ["M9", 268.680, 67.430], ["M9", 268.680, 69.030], ["M9", 268.680, 70.630], ["M9", 268.680, 72.230], ["M9", 268.680, 73.830], ["M9", 268.680, 75.430], ["M9", 268.680, 77.030], ["M9", 268.680, 78.630], ["M9", 268.680, 80.230], ["M9", 268.680, 81.830], ["M9", 268.680, 83.430], ["M9", 268.680, 85.030], ["M9", 31.080, 112.630], ["M9", 31.080, 114.230], ["M9", 31.080, 115.830], ["M9", 31.080, 117.430], ["M9", 31.080, 119.030], ["M9", 31.080, 120.630], ["M9", 31.080, 122.230], ["M9", 31.080, 123.830], ["M9", 31.080, 125.430], ["M9", 31.080, 127.030], ["M9", 31.080, 128.630], ["M9", 31.080, 130.230], ["M9", 31.080, 131.830], ["M9", 31.080, 133.430], ["M9", 31.080, 135.030], ["M9", 117.480, 112.630], ["M9", 117.480, 114.230], ["M9", 117.480, 115.830], ["M9", 117.480, 117.430], ["M9", 117.480, 119.030], ["M9", 117.480, 120.630], ["M9", 117.480, 122.230], ["M9", 117.480, 123.830], ["M9", 117.480, 125.430], ["M9", 117.480, 127.030], ["M9", 117.480, 128.630], ["M9", 117.480, 130.230], ["M9", 117.480, 131.830], ["M9", 117.480, 133.430], ["M9", 117.480, 135.030], ["M9", 225.480, 112.630], ["M9", 225.480, 114.230], ["M9", 225.480, 115.830], ["M9", 225.480, 117.430], ["M9", 225.480, 119.030], ["M9", 225.480, 120.630], ["M9", 225.480, 122.230], ["M9", 225.480, 123.830], ["M9", 225.480, 125.430], ["M9", 225.480, 127.030], ["M9", 225.480, 128.630], ["M9", 225.480, 130.230], ["M9", 225.480, 131.830], ["M9", 225.480, 133.430], ["M9", 225.480, 135.030], ["M9", 74.280, 162.630], ["M9", 74.280, 164.230], ["M9", 74.280, 165.830], ["M9", 74.280, 167.430], ["M9", 74.280, 169.030], ["M9", 74.280, 170.630], ["M9", 74.280, 172.230], ["M9", 74.280, 173.830], ["M9", 74.280, 175.430], ["M9", 74.280, 177.030], ["M9", 74.280, 178.630], ["M9", 74.280, 180.230], ["M9", 74.280, 181.830], ["M9", 74.280, 183.430], ["M9", 74.280, 185.030], ["M9", 182.280, 162.630], ["M9", 182.280, 164.230], ["M9", 182.280, 165.830], ["M9", 182.280, 167.430], ["M9", 182.280, 169.030], ["M9", 182.280, 170.630], ["M9", 182.280, 172.230], ["M9", 182.280, 173.830], ["M9", 182.280, 175.430], ["M9", 182.280, 177.030], ["M9", 182.280, 178.630], ["M9", 182.280, 180.230], ["M9", 182.280, 181.830], ["M9", 182.280, 183.430], ["M9", 182.280, 185.030], ["M9", 268.680, 162.630], ["M9", 268.680, 164.230], ["M9", 268.680, 165.830], ["M9", 268.680, 167.430], ["M9", 268.680, 169.030], ["M9", 268.680, 170.630], ["M9", 268.680, 172.230], ["M9", 268.680, 173.830], ["M9", 268.680, 175.430], ["M9", 268.680, 177.030], ["M9", 268.680, 178.630], ["M9", 268.680, 180.230], ["M9", 268.680, 181.830], ["M9", 268.680, 183.430], ["M9", 268.680, 185.030], ["M9", 31.080, 212.630], ["M9", 31.080, 214.230], ["M9", 31.080, 215.830], ["M9", 31.080, 217.430], ["M9", 31.080, 219.030], ["M9", 31.080, 220.630], ["M9", 31.080, 222.230], ["M9", 31.080, 223.830], ["M9", 31.080, 225.430], ["M9", 31.080, 227.030], ["M9", 31.080, 228.630], ["M9", 31.080, 230.230], ["M9", 31.080, 231.830], ["M9", 31.080, 233.430], ["M9", 31.080, 235.030], ["M9", 117.480, 212.630], ["M9", 117.480, 214.230], ["M9", 117.480, 215.830], ["M9", 117.480, 217.430], ["M9", 117.480, 219.030], ["M9", 117.480, 220.630], ["M9", 117.480, 222.230], ["M9", 117.480, 223.830], ["M9", 117.480, 225.430], ["M9", 117.480, 227.030], ["M9", 117.480, 228.630], ["M9", 117.480, 230.230], ["M9", 117.480, 231.830], ["M9", 117.480, 233.430], ["M9", 117.480, 235.030], ["M9", 225.480, 212.630], ["M9", 225.480, 214.230], ["M9", 225.480, 215.830], ["M9", 225.480, 217.430], ["M9", 225.480, 219.030], ["M9", 225.480, 220.630], ["M9", 225.480, 222.230], ["M9", 225.480, 223.830], ["M9", 225.480, 225.430], ["M9", 225.480, 227.030], ["M9", 225.480, 228.630], ["M9", 225.480, 230.230], ["M9", 225.480, 231.830], ["M9", 225.480, 233.430], ["M9", 225.480, 235.030], ["M9", 74.280, 262.630], ["M9", 74.280, 264.230], ["M9", 74.280, 265.830], ["M9", 74.280, 267.430], ["M9", 74.280, 269.030], ["M9", 74.280, 270.630], ["M9", 74.280, 272.230], ["M9", 74.280, 273.830], ["M9", 74.280, 275.430], ["M9", 74.280, 277.030], ["M9", 74.280, 278.630], ["M9", 74.280, 280.230], ["M9", 74.280, 281.830], ["M9", 74.280, 283.430], ["M9", 74.280, 285.030], ["M9", 182.280, 262.630], ["M9", 182.280, 264.230], ["M9", 182.280, 265.830], ["M9", 182.280, 267.430], ["M9", 182.280, 269.030], ["M9", 182.280, 270.630], ["M9", 182.280, 272.230], ["M9", 182.280, 273.830], ["M9", 182.280, 275.430], ["M9", 182.280, 277.030], ["M9", 182.280, 278.630], ["M9", 182.280, 280.230], ["M9", 182.280, 281.830], ["M9", 182.280, 283.430], ["M9", 182.280, 285.030], ["M9", 268.680, 262.630], ["M9", 268.680, 264.230], ["M9", 268.680, 265.830], ["M9", 268.680, 267.430], ["M9", 268.680, 269.030], ["M9", 268.680, 270.630], ["M9", 268.680, 272.230], ["M9", 268.680, 273.830], ["M9", 268.680, 275.430], ["M9", 268.680, 277.030], ["M9", 268.680, 278.630], ["M9", 268.680, 280.230], ["M9", 268.680, 281.830], ["M9", 268.680, 283.430], ["M9", 268.680, 285.030], ["M9", 31.080, 312.630], ["M9", 31.080, 314.230], ["M9", 31.080, 315.830], ["M9", 31.080, 317.430], ["M9", 31.080, 319.030], ["M9", 31.080, 320.630], ["M9", 31.080, 322.230], ["M9", 31.080, 323.830], ["M9", 31.080, 325.430], ["M9", 31.080, 327.030], ["M9", 31.080, 328.630], ["M9", 31.080, 330.230], ["M9", 31.080, 331.830], ["M9", 31.080, 333.430], ["M9", 31.080, 335.030], ["M9", 117.480, 312.630], ["M9", 117.480, 314.230], ["M9", 117.480, 315.830], ["M9", 117.480, 317.430], ["M9", 117.480, 319.030], ["M9", 117.480, 320.630], ["M9", 117.480, 322.230], ["M9", 117.480, 323.830], ["M9", 117.480, 325.430], ["M9", 117.480, 327.030], ["M9", 117.480, 328.630], ["M9", 117.480, 330.230], ["M9", 117.480, 331.830], ["M9", 117.480, 333.430], ["M9", 117.480, 335.030], ["M9", 225.480, 312.630], ["M9", 225.480, 314.230], ["M9", 225.480, 315.830], ["M9", 225.480, 317.430], ["M9", 225.480, 319.030], ["M9", 225.480, 320.630], ["M9", 225.480, 322.230], ["M9", 225.480, 323.830], ["M9", 225.480, 325.430], ["M9", 225.480, 327.030], ["M9", 225.480, 328.630], ["M9", 225.480, 330.230], ["M9", 225.480, 331.830], ["M9", 225.480, 333.430], ["M9", 225.480, 335.030], ["M9", 74.280, 362.630], ["M9", 74.280, 364.230], ["M9", 74.280, 365.830], ["M9", 74.280, 367.430], ["M9", 74.280, 369.030], ["M9", 74.280, 370.630], ["M9", 74.280, 372.230], ["M9", 74.280, 373.830], ["M9", 74.280, 375.430], ["M9", 74.280, 377.030], ["M9", 74.280, 378.630], ["M9", 74.280, 380.230], ["M9", 74.280, 381.830], ["M9", 74.280, 383.430], ["M9", 74.280, 385.030], ["M9", 182.280, 362.630], ["M9", 182.280, 364.230], ["M9", 182.280, 365.830], ["M9", 182.280, 367.430], ["M9", 182.280, 369.030], ["M9", 182.280, 370.630], ["M9", 182.280, 372.230], ["M9", 182.280, 373.830], ["M9", 182.280, 375.430], ["M9", 182.280, 377.030], ["M9", 182.280, 378.630], ["M9", 182.280, 380.230], ["M9", 182.280, 381.830], ["M9", 182.280, 383.430], ["M9", 182.280, 385.030], ["M9", 268.680, 362.630], ["M9", 268.680, 364.230], ["M9", 268.680, 365.830], ["M9", 268.680, 367.430], ["M9", 268.680, 369.030], ["M9", 268.680, 370.630], ["M9", 268.680, 372.230], ["M9", 268.680, 373.830], ["M9", 268.680, 375.430], ["M9", 268.680, 377.030], ["M9", 268.680, 378.630], ["M9", 268.680, 380.230], ["M9", 268.680, 381.830], ["M9", 268.680, 383.430], ["M9", 268.680, 385.030], ["M9", 31.080, 412.630], ["M9", 31.080, 414.230], ["M9", 31.080, 415.830], ["M9", 31.080, 417.430], ["M9", 31.080, 419.030], ["M9", 31.080, 420.630], ["M9", 31.080, 422.230], ["M9", 31.080, 423.830], ["M9", 31.080, 425.430], ["M9", 31.080, 427.030], ["M9", 31.080, 428.630], ["M9", 31.080, 430.230], ["M9", 31.080, 431.830], ["M9", 31.080, 433.430], ["M9", 31.080, 435.030], ["M9", 117.480, 412.630], ["M9", 117.480, 414.230], ["M9", 117.480, 415.830], ["M9", 117.480, 417.430], ["M9", 117.480, 419.030], ["M9", 117.480, 420.630], ["M9", 117.480, 422.230], ["M9", 117.480, 423.830], ["M9", 117.480, 425.430], ["M9", 117.480, 427.030], ["M9", 117.480, 428.630], ["M9", 117.480, 430.230], ["M9", 117.480, 431.830], ["M9", 117.480, 433.430], ["M9", 117.480, 435.030], ["M9", 225.480, 412.630], ["M9", 225.480, 414.230], ["M9", 225.480, 415.830], ["M9", 225.480, 417.430], ["M9", 225.480, 419.030], ["M9", 225.480, 420.630], ["M9", 225.480, 422.230], ["M9", 225.480, 423.830], ["M9", 225.480, 425.430], ["M9", 225.480, 427.030], ["M9", 225.480, 428.630], ["M9", 225.480, 430.230], ["M9", 225.480, 431.830], ["M9", 225.480, 433.430], ["M9", 225.480, 435.030]]
sources.VSS = [["M9", 71.880, 12.630], ["M9", 71.880, 14.230], ["M9", 71.880, 15.830], ["M9", 71.880, 17.430], ["M9", 71.880, 19.030], ["M9", 71.880, 20.630], ["M9", 71.880, 22.230], ["M9", 71.880, 23.830], ["M9", 71.880, 25.430], ["M9", 71.880, 27.030], ["M9", 71.880, 28.630], ["M9", 71.880, 30.230], ["M9", 71.880, 31.830], ["M9", 71.880, 33.430], ["M9", 71.880, 35.030], ["M9", 179.880, 12.630], ["M9", 179.880, 14.230], ["M9", 179.880, 15.830], ["M9", 179.880, 17.430], ["M9", 179.880, 19.030], ["M9", 179.880, 20.630], ["M9", 179.880, 22.230], ["M9", 179.880, 23.830], ["M9", 179.880, 25.430], ["M9", 179.880, 27.030], ["M9", 179.880, 28.630], ["M9", 179.880, 30.230], ["M9", 179.880, 31.830], ["M9", 179.880, 33.430], ["M9", 179.880, 35.030], ["M9", 266.280, 12.630], ["M9", 266.280, 14.230], ["M9", 266.280, 15.830], ["M9", 266.280, 17.430], ["M9", 266.280, 19.030], ["M9", 266.280, 20.630], ["M9", 266.280, 22.230], ["M9", 266.280, 23.830], ["M9", 266.280, 25.430], ["M9", 266.280, 27.030], ["M9", 266.280, 28.630], ["M9", 266.280, 30.230], ["M9", 266.280, 31.830], ["M9", 266.280, 33.430], ["M9", 266.280, 35.030], ["M9", 28.680, 62.630], ["M9", 28.680, 64.230], ["M9", 28.680, 65.830], ["M9", 28.680, 67.430], ["M9", 28.680, 69.030], ["M9", 28.680, 70.630], ["M9", 28.680, 72.230], ["M9", 28.680, 73.830], ["M9", 28.680, 75.430], ["M9", 28.680, 77.030], ["M9", 28.680, 78.630], ["M9", 28.680, 80.230], ["M9", 28.680, 81.830], ["M9", 28.680, 83.430], ["M9", 28.680, 85.030], ["M9", 136.680, 62.630], ["M9", 136.680, 64.230], ["M9", 136.680, 65.830], ["M9", 136.680, 67.430], ["M9", 136.680, 69.030], ["M9", 136.680, 70.630], ["M9", 136.680, 72.230], ["M9", 136.680, 73.830], ["M9", 136.680, 75.430], ["M9", 136.680, 77.030], ["M9", 136.680, 78.630], ["M9", 136.680, 80.230], ["M9", 136.680, 81.830], ["M9", 136.680, 83.430], ["M9", 136.680, 85.030], ["M9", 115.080, 62.630], ["M9", 115.080, 64.230], ["M9", 115.080, 65.830], ["M9", 115.080, 67.430], ["M9", 115.080, 69.030], ["M9", 115.080, 70.630], ["M9", 115.080, 72.230], ["M9", 115.080, 73.830], ["M9", 115.080, 75.430], ["M9", 115.080, 77.030], ["M9", 115.080, 78.630], ["M9", 115.080, 80.230], ["M9", 115.080, 81.830], ["M9", 115.080, 83.430], ["M9", 115.080, 85.030], ["M9", 223.080, 62.630], ["M9", 223.080, 64.230], ["M9", 223.080, 65.830], ["M9", 223.080, 67.430], ["M9", 223.080, 69.030], ["M9", 223.080, 70.630], ["M9", 223.080, 72.230], ["M9", 223.080, 73.830], ["M9", 223.080, 75.430], ["M9", 223.080, 77.030], ["M9", 223.080, 78.630], ["M9", 223.080, 80.230], ["M9", 223.080, 81.830], ["M9", 223.080, 83.430], ["M9", 223.080, 85.030], ["M9", 71.880, 112.630], ["M9", 71.880, 114.230], ["M9", 71.880, 115.830], ["M9", 71.880, 117.430], ["M9", 71.880, 119.030], ["M9", 71.880, 120.630], ["M9", 71.880, 122.230], ["M9", 71.880, 123.830], ["M9", 71.880, 125.430], ["M9", 71.880, 127.030], ["M9", 71.880, 128.630], ["M9", 71.880, 130.230], ["M9", 71.880, 131.830], ["M9", 71.880, 133.430], ["M9", 71.880, 135.030], ["M9", 179.880, 112.630], ["M9", 179.880, 114.230], ["M9", 179.880, 115.830], ["M9", 179.880, 117.430], ["M9", 179.880, 119.030], ["M9", 179.880, 120.630], ["M9", 179.880, 122.230], ["M9", 179.880, 123.830], ["M9", 179.880, 125.430], ["M9", 179.880, 127.030], ["M9", 179.880, 128.630], ["M9", 179.880, 130.230], ["M9", 179.880, 131.830], ["M9", 179.880, 133.430], ["M9", 179.880, 135.030], ["M9", 266.280, 112.630], ["M9", 266.280, 114.230], ["M9", 266.280, 115.830], ["M9", 266.280, 117.430], ["M9", 266.280, 119.030], ["M9", 266.280, 120.630], ["M9", 266.280, 122.230], ["M9", 266.280, 123.830], ["M9", 266.280, 125.430], ["M9", 266.280, 127.030], ["M9", 266.280, 128.630], ["M9", 266.280, 130.230], ["M9", 266.280, 131.830], ["M9", 266.280, 133.430], ["M9", 266.280, 135.030], ["M9", 28.680, 162.630], ["M9", 28.680, 164.230], ["M9", 28.680, 165.830], ["M9", 28.680, 167.430], ["M9", 28.680, 169.030], ["M9", 28.680, 170.630], ["M9", 28.680, 172.230], ["M9", 28.680, 173.830], ["M9", 28.680, 175.430], ["M9", 28.680, 177.030], ["M9", 28.680, 178.630], ["M9", 28.680, 180.230], ["M9", 28.680, 181.830], ["M9", 28.680, 183.430], ["M9", 28.680, 185.030], ["M9", 136.680, 162.630], ["M9", 136.680, 164.230], ["M9", 136.680, 165.830], ["M9", 136.680, 167.430], ["M9", 136.680, 169.030], ["M9", 136.680, 170.630], ["M9", 136.680, 172.230], ["M9", 136.680, 173.830], ["M9", 136.680, 175.430], ["M9", 136.680, 177.030], ["M9", 136.680, 178.630], ["M9", 136.680, 180.230], ["M9", 136.680, 181.830], ["M9", 136.680, 183.430], ["M9", 136.680, 185.030], ["M9", 115.080, 162.630], ["M9", 115.080, 164.230], ["M9", 115.080, 165.830], ["M9", 115.080, 167.430], ["M9", 115.080, 169.030], ["M9", 115.080, 170.630], ["M9", 115.080, 172.230], ["M9", 115.080, 173.830], ["M9", 115.080, 175.430], ["M9", 115.080, 177.030], ["M9", 115.080, 178.630], ["M9", 115.080, 180.230], ["M9", 115.080, 181.830], ["M9", 115.080, 183.430], ["M9", 115.080, 185.030], ["M9", 223.080, 162.630], ["M9", 223.080, 164.230], ["M9", 223.080, 165.830], ["M9", 223.080, 167.430], ["M9", 223.080, 169.030], ["M9", 223.080, 170.630], ["M9", 223.080, 172.230], ["M9", 223.080, 173.830], ["M9", 223.080, 175.430], ["M9", 223.080, 177.030], ["M9", 223.080, 178.630], ["M9", 223.080, 180.230], ["M9", 223.080, 181.830], ["M9", 223.080, 183.430], ["M9", 223.080, 185.030], ["M9", 71.880, 212.630], ["M9", 71.880, 214.230], ["M9", 71.880, 215.830], ["M9", 71.880, 217.430], ["M9", 71.880, 219.030], ["M9", 71.880, 220.630], ["M9", 71.880, 222.230], ["M9", 71.880, 223.830], ["M9", 71.880, 225.430], ["M9", 71.880, 227.030], ["M9", 71.880, 228.630], ["M9", 71.880, 230.230], ["M9", 71.880, 231.830], ["M9", 71.880, 233.430], ["M9", 71.880, 235.030], ["M9", 179.880, 212.630], ["M9", 179.880, 214.230], ["M9", 179.880, 215.830], ["M9", 179.880, 217.430], ["M9", 179.880, 219.030], ["M9", 179.880, 220.630], ["M9", 179.880, 222.230], ["M9", 179.880, 223.830], ["M9", 179.880, 225.430], ["M9", 179.880, 227.030], ["M9", 179.880, 228.630], ["M9", 179.880, 230.230], ["M9", 179.880, 231.830], ["M9", 179.880, 233.430], ["M9", 179.880, 235.030], ["M9", 266.280, 212.630], ["M9", 266.280, 214.230], ["M9", 266.280, 215.830], ["M9", 266.280, 217.430], ["M9", 266.280, 219.030], ["M9", 266.280, 220.630], ["M9", 266.280, 222.230], ["M9", 266.280, 223.830], ["M9", 266.280, 225.430], ["M9", 266.280, 227.030], ["M9", 266.280, 228.630], ["M9", 266.280, 230.230], ["M9", 266.280, 231.830], ["M9", 266.280, 233.430], ["M9", 266.280, 235.030], ["M9", 28.680, 262.630], ["M9", 28.680, 264.230], ["M9", 28.680, 265.830], ["M9", 28.680, 267.430], ["M9", 28.680, 269.030], ["M9", 28.680, 270.630], ["M9", 28.680, 272.230], ["M9", 28.680, 273.830], ["M9", 28.680, 275.430], ["M9", 28.680, 277.030], ["M9", 28.680, 278.630], ["M9", 28.680, 280.230], ["M9", 28.680, 281.830], ["M9", 28.680, 283.430], ["M9", 28.680, 285.030], ["M9", 136.680, 262.630], ["M9", 136.680, 264.230], ["M9", 136.680, 265.830], ["M9", 136.680, 267.430], ["M9", 136.680, 269.030], ["M9", 136.680, 270.630], ["M9", 136.680, 272.230], ["M9", 136.680, 273.830], ["M9", 136.680, 275.430], ["M9", 136.680, 277.030], ["M9", 136.680, 278.630], ["M9", 136.680, 280.230], ["M9", 136.680, 281.830], ["M9", 136.680, 283.430], ["M9", 136.680, 285.030], ["M9", 115.080, 262.630], ["M9", 115.080, 264.230], ["M9", 115.080, 265.830], ["M9", 115.080, 267.430], ["M9", 115.080, 269.030], ["M9", 115.080, 270.630], ["M9", 115.080, 272.230], ["M9", 115.080, 273.830], ["M9", 115.080, 275.430], ["M9", 115.080, 277.030], ["M9", 115.080, 278.630], ["M9", 115.080, 280.230], ["M9", 115.080, 281.830], ["M9", 115.080, 283.430], ["M9", 115.080, 285.030], ["M9", 223.080, 262.630], ["M9", 223.080, 264.230], ["M9", 223.080, 265.830], ["M9", 223.080, 267.430], ["M9", 223.080, 269.030], ["M9", 223.080, 270.630], ["M9", 223.080, 272.230], ["M9", 223.080, 273.830], ["M9", 223.080, 275.430], ["M9", 223.080, 277.030], ["M9", 223.080, 278.630], ["M9", 223.080, 280.230], ["M9", 223.080, 281.830], ["M9", 223.080, 283.430], ["M9", 223.080, 285.030], ["M9", 71.880, 312.630], ["M9", 71.880, 314.230], ["M9", 71.880, 315.830], ["M9", 71.880, 317.430], ["M9", 71.880, 319.030], ["M9", 71.880, 320.630], ["M9", 71.880, 322.230], ["M9", 71.880, 323.830], ["M9", 71.880, 325.430], ["M9", 71.880, 327.030], ["M9", 71.880, 328.630], ["M9", 71.880, 330.230], ["M9", 71.880, 331.830], ["M9", 71.880, 333.430], ["M9", 71.880, 335.030], ["M9", 179.880, 312.630], ["M9", 179.880, 314.230], ["M9", 179.880, 315.830], ["M9", 179.880, 317.430], ["M9", 179.880, 319.030], ["M9", 179.880, 320.630], ["M9", 179.880, 322.230], ["M9", 179.880, 323.830], ["M9", 179.880, 325.430], ["M9", 179.880, 327.030], ["M9", 179.880, 328.630], ["M9", 179.880, 330.230], ["M9", 179.880, 331.830], ["M9", 179.880, 333.430], ["M9", 179.880, 335.030], ["M9", 266.280, 312.630], ["M9", 266.280, 314.230], ["M9", 266.280, 315.830], ["M9", 266.280, 317.430], ["M9", 266.280, 319.030], ["M9", 266.280, 320.630], ["M9", 266.280, 322.230], ["M9", 266.280, 323.830], ["M9", 266.280, 325.430], ["M9", 266.280, 327.030], ["M9", 266.280, 328.630], ["M9", 266.280, 330.230], ["M9", 266.280, 331.830], ["M9", 266.280, 333.430], ["M9", 266.280, 335.030], ["M9", 28.680, 362.630], ["M9", 28.680, 364.230], ["M9", 28.680, 365.830], ["M9", 28.680, 367.430], ["M9", 28.680, 369.030], ["M9", 28.680, 370.630], ["M9", 28.680, 372.230], ["M9", 28.680, 373.830], ["M9", 28.680, 375.430], ["M9", 28.680, 377.030], ["M9", 28.680, 378.630], ["M9", 28.680, 380.230], ["M9", 28.680, 381.830], ["M9", 28.680, 383.430], ["M9", 28.680, 385.030], ["M9", 136.680, 362.630], ["M9", 136.680, 364.230], ["M9", 136.680, 365.830], ["M9", 136.680, 367.430], ["M9", 136.680, 369.030], ["M9", 136.680, 370.630], ["M9", 136.680, 372.230], ["M9", 136.680, 373.830], ["M9", 136.680, 375.430], ["M9", 136.680, 377.030], ["M9", 136.680, 378.630], ["M9", 136.680, 380.230], ["M9", 136.680, 381.830], ["M9", 136.680, 383.430], ["M9", 136.680, 385.030], ["M9", 115.080, 362.630], ["M9", 115.080, 364.230], ["M9", 115.080, 365.830], ["M9", 115.080, 367.430], ["M9", 115.080, 369.030], ["M9", 115.080, 370.630], ["M9", 115.080, 372.230], ["M9", 115.080, 373.830], ["M9", 115.080, 375.430], ["M9", 115.080, 377.030], ["M9", 115.080, 378.630], ["M9", 115.080, 380.230], ["M9", 115.080, 381.830], ["M9", 115.080, 383.430], ["M9", 115.080, 385.030], ["M9", 223.080, 362.630], ["M9", 223.080, 364.230], ["M9", 223.080, 365.830], ["M9", 223.080, 367.430], ["M9", 223.080, 369.030], ["M9", 223.080, 370.630], ["M9", 223.080, 372.230], ["M9", 223.080, 373.830], ["M9", 223.080, 375.430], ["M9", 223.080, 377.030], ["M9", 223.080, 378.630], ["M9", 223.080, 380.230], ["M9", 223.080, 381.830], ["M9", 223.080, 383.430], ["M9", 223.080, 385.030], ["M9", 71.880, 412.630], ["M9", 71.880, 414.230], ["M9", 71.880, 415.830], ["M9", 71.880, 417.430], ["M9", 71.880, 419.030], ["M9", 71.880, 420.630], ["M9", 71.880, 422.230], ["M9", 71.880, 423.830], ["M9", 71.880, 425.430], ["M9", 71.880, 427.030], ["M9", 71.880, 428.630], ["M9", 71.880, 430.230], ["M9", 71.880, 431.830], ["M9", 71.880, 433.430], ["M9", 71.880, 435.030], ["M9", 179.880, 412.630], ["M9", 179.880, 414.230], ["M9", 179.880, 415.830], ["M9", 179.880, 417.430], ["M9", 179.880, 419.030], ["M9", 179.880, 420.630], ["M9", 179.880, 422.230], ["M9", 179.880, 423.830], ["M9", 179.880, 425.430], ["M9", 179.880, 427.030], ["M9", 179.880, 428.630], ["M9", 179.880, 430.230], ["M9", 179.880, 431.830], ["M9", 179.880, 433.430], ["M9", 179.880, 435.030], ["M9", 266.280, 412.630], ["M9", 266.280, 414.230], ["M9", 266.280, 415.830], ["M9", 266.280, 417.430], ["M9", 266.280, 419.030], ["M9", 266.280, 420.630], ["M9", 266.280, 422.230], ["M9", 266.280, 423.830], ["M9", 266.280, 425.430], ["M9", 266.280, 427.030], ["M9", 266.280, 428.630], ["M9", 266.280, 430.230], ["M9", 266.280, 431.830], ["M9", 266.280, 433.430], ["M9", 266.280, 435.030]]
