# written by flow/util/bump_sources.py from the grid in dde_top/3_pdn.odb
# 6 x 9 bumps of 50 um pitch and 25 um pads, VDD and VSS in a checkerboard,
# each pad a row of points a strap's width apart along every strap of its rail under it
[power]
sources.VDD = [["M9", 31.080, 14.925], ["M9", 31.080, 16.525], ["M9", 31.080, 18.125], ["M9", 31.080, 19.725], ["M9", 31.080, 21.325], ["M9", 31.080, 22.925], ["M9", 31.080, 24.525], ["M9", 31.080, 26.125], ["M9", 31.080, 27.725], ["M9", 31.080, 29.325], ["M9", 31.080, 30.925], ["M9", 31.080, 32.525], ["M9", 31.080, 34.125], ["M9", 31.080, 35.725], ["M9", 31.080, 37.325], ["M9", 20.280, 14.925], ["M9", 20.280, 16.525], ["M9", 20.280, 18.125], ["M9", 20.280, 19.725], ["M9", 20.280, 21.325], ["M9", 20.280, 22.925], ["M9", 20.280, 24.525], ["M9", 20.280, 26.125], ["M9", 20.280, 27.725], ["M9", 20.280, 29.325], ["M9", 20.280, 30.925], ["M9", 20.280, 32.525], ["M9", 20.280, 34.125], ["M9", 20.280, 35.725], ["M9", 20.280, 37.325], ["M9", 128.280, 14.925], ["M9", 128.280, 16.525], ["M9", 128.280, 18.125], ["M9", 128.280, 19.725], ["M9", 128.280, 21.325], ["M9", 128.280, 22.925], ["M9", 128.280, 24.525], ["M9", 128.280, 26.125], ["M9", 128.280, 27.725], ["M9", 128.280, 29.325], ["M9", 128.280, 30.925], ["M9", 128.280, 32.525], ["M9", 128.280, 34.125], ["M9", 128.280, 35.725], ["M9", 128.280, 37.325], ["M9", 117.480, 14.925], ["M9", 117.480, 16.525], ["M9", 117.480, 18.125], ["M9", 117.480, 19.725], ["M9", 117.480, 21.325], ["M9", 117.480, 22.925], ["M9", 117.480, 24.525], ["M9", 117.480, 26.125], ["M9", 117.480, 27.725], ["M9", 117.480, 29.325], ["M9", 117.480, 30.925], ["M9", 117.480, 32.525], ["M9", 117.480, 34.125], ["M9", 117.480, 35.725], ["M9", 117.480, 37.325], ["M9", 236.280, 14.925], ["M9", 236.280, 16.525], ["M9", 236.280, 18.125], ["M9", 236.280, 19.725], ["M9", 236.280, 21.325], ["M9", 236.280, 22.925], ["M9", 236.280, 24.525], ["M9", 236.280, 26.125], ["M9", 236.280, 27.725], ["M9", 236.280, 29.325], ["M9", 236.280, 30.925], ["M9", 236.280, 32.525], ["M9", 236.280, 34.125], ["M9", 236.280, 35.725], ["M9", 236.280, 37.325], ["M9", 225.480, 14.925], ["M9", 225.480, 16.525], ["M9", 225.480, 18.125], ["M9", 225.480, 19.725], ["M9", 225.480, 21.325], ["M9", 225.480, 22.925], ["M9", 225.480, 24.525], ["M9", 225.480, 26.125], ["M9", 225.480, 27.725], ["M9", 225.480, 29.325], ["M9", 225.480, 30.925], ["M9", 225.480, 32.525], ["M9", 225.480, 34.125], ["M9", 225.480, 35.725], ["M9", 225.480, 37.325], ["M9", 214.680, 14.925], ["M9", 214.680, 16.525], ["M9", 214.680, 18.125], ["M9", 214.680, 19.725], ["M9", 214.680, 21.325], ["M9", 214.680, 22.925], ["M9", 214.680, 24.525], ["M9", 214.680, 26.125], ["M9", 214.680, 27.725], ["M9", 214.680, 29.325], ["M9", 214.680, 30.925], ["M9", 214.680, 32.525], ["M9", 214.680, 34.125], ["M9", 214.680, 35.725], ["M9", 214.680, 37.325], ["M9", 85.080, 64.925], ["M9", 85.080, 66.525], ["M9", 85.080, 68.125], ["M9", 85.080, 69.725], ["M9", 85.080, 71.325], ["M9", 85.080, 72.925], ["M9", 85.080, 74.525], ["M9", 85.080, 76.125], ["M9", 85.080, 77.725], ["M9", 85.080, 79.325], ["M9", 85.080, 80.925], ["M9", 85.080, 82.525], ["M9", 85.080, 84.125], ["M9", 85.080, 85.725], ["M9", 85.080, 87.325], ["M9", 74.280, 64.925], ["M9", 74.280, 66.525], ["M9", 74.280, 68.125], ["M9", 74.280, 69.725], ["M9", 74.280, 71.325], ["M9", 74.280, 72.925], ["M9", 74.280, 74.525], ["M9", 74.280, 76.125], ["M9", 74.280, 77.725], ["M9", 74.280, 79.325], ["M9", 74.280, 80.925], ["M9", 74.280, 82.525], ["M9", 74.280, 84.125], ["M9", 74.280, 85.725], ["M9", 74.280, 87.325], ["M9", 63.480, 64.925], ["M9", 63.480, 66.525], ["M9", 63.480, 68.125], ["M9", 63.480, 69.725], ["M9", 63.480, 71.325], ["M9", 63.480, 72.925], ["M9", 63.480, 74.525], ["M9", 63.480, 76.125], ["M9", 63.480, 77.725], ["M9", 63.480, 79.325], ["M9", 63.480, 80.925], ["M9", 63.480, 82.525], ["M9", 63.480, 84.125], ["M9", 63.480, 85.725], ["M9", 63.480, 87.325], ["M9", 182.280, 64.925], ["M9", 182.280, 66.525], ["M9", 182.280, 68.125], ["M9", 182.280, 69.725], ["M9", 182.280, 71.325], ["M9", 182.280, 72.925], ["M9", 182.280, 74.525], ["M9", 182.280, 76.125], ["M9", 182.280, 77.725], ["M9", 182.280, 79.325], ["M9", 182.280, 80.925], ["M9", 182.280, 82.525], ["M9", 182.280, 84.125], ["M9", 182.280, 85.725], ["M9", 182.280, 87.325], ["M9", 171.480, 64.925], ["M9", 171.480, 66.525], ["M9", 171.480, 68.125], ["M9", 171.480, 69.725], ["M9", 171.480, 71.325], ["M9", 171.480, 72.925], ["M9", 171.480, 74.525], ["M9", 171.480, 76.125], ["M9", 171.480, 77.725], ["M9", 171.480, 79.325], ["M9", 171.480, 80.925], ["M9", 171.480, 82.525], ["M9", 171.480, 84.125], ["M9", 171.480, 85.725], ["M9", 171.480, 87.325], ["M9", 279.480, 64.925], ["M9", 279.480, 66.525], ["M9", 279.480, 68.125], ["M9", 279.480, 69.725], ["M9", 279.480, 71.325], ["M9", 279.480, 72.925], ["M9", 279.480, 74.525], ["M9", 279.480, 76.125], ["M9", 279.480, 77.725], ["M9", 279.480, 79.325], ["M9", 279.480, 80.925], ["M9", 279.480, 82.525], ["M9", 279.480, 84.125], ["M9", 279.480, 85.725], ["M9", 279.480, 87.325], ["M9", 268.680, 64.925], ["M9", 268.680, 66.525], ["M9", 268.680, 68.125], ["M9", 268.680, 69.725], ["M9", 268.680, 71.325], ["M9", 268.680, 72.925], ["M9", 268.680, 74.525], ["M9", 268.680, 76.125], ["M9", 268.680, 77.725], ["M9", 268.680, 79.325], ["M9", 268.680, 80.925], ["M9", 268.680, 82.525], ["M9", 268.680, 84.125], ["M9", 268.680, 85.725], ["M9", 268.680, 87.325], ["M9", 31.080, 114.925], ["M9", 31.080, 116.525], ["M9", 31.080, 118.125], ["M9", 31.080, 119.725], ["M9", 31.080, 121.325], ["M9", 31.080, 122.925], ["M9", 31.080, 124.525], ["M9", 31.080, 126.125], ["M9", 31.080, 127.725], ["M9", 31.080, 129.325], ["M9", 31.080, 130.925], ["M9", 31.080, 132.525], ["M9", 31.080, 134.125], ["M9", 31.080, 135.725], ["M9", 31.080, 137.325], ["M9", 20.280, 114.925], ["M9", 20.280, 116.525], ["M9", 20.280, 118.125], ["M9", 20.280, 119.725], ["M9", 20.280, 121.325], ["M9", 20.280, 122.925], ["M9", 20.280, 124.525], ["M9", 20.280, 126.125], ["M9", 20.280, 127.725], ["M9", 20.280, 129.325], ["M9", 20.280, 130.925], ["M9", 20.280, 132.525], ["M9", 20.280, 134.125], ["M9", 20.280, 135.725], ["M9", 20.280, 137.325], ["M9", 128.280, 114.925], ["M9", 128.280, 116.525], ["M9", 128.280, 118.125], ["M9", 128.280, 119.725], ["M9", 128.280, 121.325], ["M9", 128.280, 122.925], ["M9", 128.280, 124.525], ["M9", 128.280, 126.125], ["M9", 128.280, 127.725], ["M9", 128.280, 129.325], ["M9", 128.280, 130.925], ["M9", 128.280, 132.525], ["M9", 128.280, 134.125], ["M9", 128.280, 135.725], ["M9", 128.280, 137.325], ["M9", 117.480, 114.925], ["M9", 117.480, 116.525], ["M9", 117.480, 118.125], ["M9", 117.480, 119.725], ["M9", 117.480, 121.325], ["M9", 117.480, 122.925], ["M9", 117.480, 124.525], ["M9", 117.480, 126.125], ["M9", 117.480, 127.725], ["M9", 117.480, 129.325], ["M9", 117.480, 130.925], ["M9", 117.480, 132.525], ["M9", 117.480, 134.125], ["M9", 117.480, 135.725], ["M9", 117.480, 137.325], ["M9", 236.280, 114.925], ["M9", 236.280, 116.525], ["M9", 236.280, 118.125], ["M9", 236.280, 119.725], ["M9", 236.280, 121.325], ["M9", 236.280, 122.925], ["M9", 236.280, 124.525], ["M9", 236.280, 126.125], ["M9", 236.280, 127.725], ["M9", 236.280, 129.325], ["M9", 236.280, 130.925], ["M9", 236.280, 132.525], ["M9", 236.280, 134.125], ["M9", 236.280, 135.725], ["M9", 236.280, 137.325], ["M9", 225.480, 114.925], ["M9", 225.480, 116.525], ["M9", 225.480, 118.125], ["M9", 225.480, 119.725], ["M9", 225.480, 121.325], ["M9", 225.480, 122.925], ["M9", 225.480, 124.525], ["M9", 225.480, 126.125], ["M9", 225.480, 127.725], ["M9", 225.480, 129.325], ["M9", 225.480, 130.925], ["M9", 225.480, 132.525], ["M9", 225.480, 134.125], ["M9", 225.480, 135.725], ["M9", 225.480, 137.325], ["M9", 214.680, 114.925], ["M9", 214.680, 116.525], ["M9", 214.680, 118.125], ["M9", 214.680, 119.725], ["M9", 214.680, 121.325], ["M9", 214.680, 122.925], ["M9", 214.680, 124.525], ["M9", 214.680, 126.125], ["M9", 214.680, 127.725], ["M9", 214.680, 129.325], ["M9", 214.680, 130.925], ["M9", 214.680, 132.525], ["M9", 214.680, 134.125], ["M9", 214.680, 135.725], ["M9", 214.680, 137.325], ["M9", 85.080, 164.925], ["M9", 85.080, 166.525], ["M9", 85.080, 168.125], ["M9", 85.080, 169.725], ["M9", 85.080, 171.325], ["M9", 85.080, 172.925], ["M9", 85.080, 174.525], ["M9", 85.080, 176.125], ["M9", 85.080, 177.725], ["M9", 85.080, 179.325], ["M9", 85.080, 180.925], ["M9", 85.080, 182.525], ["M9", 85.080, 184.125], ["M9", 85.080, 185.725], ["M9", 85.080, 187.325], ["M9", 74.280, 164.925], ["M9", 74.280, 166.525], ["M9", 74.280, 168.125], ["M9", 74.280, 169.725], ["M9", 74.280, 171.325], ["M9", 74.280, 172.925], ["M9", 74.280, 174.525], ["M9", 74.280, 176.125], ["M9", 74.280, 177.725], ["M9", 74.280, 179.325], ["M9", 74.280, 180.925], ["M9", 74.280, 182.525], ["M9", 74.280, 184.125], ["M9", 74.280, 185.725], ["M9", 74.280, 187.325], ["M9", 63.480, 164.925], ["M9", 63.480, 166.525], ["M9", 63.480, 168.125], ["M9", 63.480, 169.725], ["M9", 63.480, 171.325], ["M9", 63.480, 172.925], ["M9", 63.480, 174.525], ["M9", 63.480, 176.125], ["M9", 63.480, 177.725], ["M9", 63.480, 179.325], ["M9", 63.480, 180.925], ["M9", 63.480, 182.525], ["M9", 63.480, 184.125], ["M9", 63.480, 185.725], ["M9", 63.480, 187.325], ["M9", 182.280, 164.925], ["M9", 182.280, 166.525], ["M9", 182.280, 168.125], ["M9", 182.280, 169.725], ["M9", 182.280, 171.325], ["M9", 182.280, 172.925], ["M9", 182.280, 174.525], ["M9", 182.280, 176.125], ["M9", 182.280, 177.725], ["M9", 182.280, 179.325], ["M9", 182.280, 180.925], ["M9", 182.280, 182.525], ["M9", 182.280, 184.125], ["M9", 182.280, 185.725], ["M9", 182.280, 187.325], ["M9", 171.480, 164.925], ["M9", 171.480, 166.525], ["M9", 171.480, 168.125], ["M9", 171.480, 169.725], ["M9", 171.480, 171.325], ["M9", 171.480, 172.925], ["M9", 171.480, 174.525], ["M9", 171.480, 176.125], ["M9", 171.480, 177.725], ["M9", 171.480, 179.325], ["M9", 171.480, 180.925], ["M9", 171.480, 182.525], ["M9", 171.480, 184.125], ["M9", 171.480, 185.725], ["M9", 171.480, 187.325], ["M9", 279.480, 164.925], ["M9", 279.480, 166.525], ["M9", 279.480, 168.125], ["M9", 279.480, 169.725], ["M9", 279.480, 171.325], ["M9", 279.480, 172.925], ["M9", 279.480, 174.525], ["M9", 279.480, 176.125], ["M9", 279.480, 177.725], ["M9", 279.480, 179.325], ["M9", 279.480, 180.925], ["M9", 279.480, 182.525], ["M9", 279.480, 184.125], ["M9", 279.480, 185.725], ["M9", 279.480, 187.325], ["M9", 268.680, 164.925], ["M9", 268.680, 166.525], ["M9", 268.680, 168.125], ["M9", 268.680, 169.725], ["M9", 268.680, 171.325], ["M9", 268.680, 172.925], ["M9", 268.680, 174.525], ["M9", 268.680, 176.125], ["M9", 268.680, 177.725], ["M9", 268.680, 179.325], ["M9", 268.680, 180.925], ["M9", 268.680, 182.525], ["M9", 268.680, 184.125], ["M9", 268.680, 185.725], ["M9", 268.680, 187.325], ["M9", 31.080, 214.925], ["M9", 31.080, 216.525], ["M9", 31.080, 218.125], ["M9", 31.080, 219.725], ["M9", 31.080, 221.325], ["M9", 31.080, 222.925], ["M9", 31.080, 224.525], ["M9", 31.080, 226.125], ["M9", 31.080, 227.725], ["M9", 31.080, 229.325], ["M9", 31.080, 230.925], ["M9", 31.080, 232.525], ["M9", 31.080, 234.125], ["M9", 31.080, 235.725], ["M9", 31.080, 237.325], ["M9", 20.280, 214.925], ["M9", 20.280, 216.525], ["M9", 20.280, 218.125], ["M9", 20.280, 219.725], ["M9", 20.280, 221.325], ["M9", 20.280, 222.925], ["M9", 20.280, 224.525], ["M9", 20.280, 226.125], ["M9", 20.280, 227.725], ["M9", 20.280, 229.325], ["M9", 20.280, 230.925], ["M9", 20.280, 232.525], ["M9", 20.280, 234.125], ["M9", 20.280, 235.725], ["M9", 20.280, 237.325], ["M9", 128.280, 214.925], ["M9", 128.280, 216.525], ["M9", 128.280, 218.125], ["M9", 128.280, 219.725], ["M9", 128.280, 221.325], ["M9", 128.280, 222.925], ["M9", 128.280, 224.525], ["M9", 128.280, 226.125], ["M9", 128.280, 227.725], ["M9", 128.280, 229.325], ["M9", 128.280, 230.925], ["M9", 128.280, 232.525], ["M9", 128.280, 234.125], ["M9", 128.280, 235.725], ["M9", 128.280, 237.325], ["M9", 117.480, 214.925], ["M9", 117.480, 216.525], ["M9", 117.480, 218.125], ["M9", 117.480, 219.725], ["M9", 117.480, 221.325], ["M9", 117.480, 222.925], ["M9", 117.480, 224.525], ["M9", 117.480, 226.125], ["M9", 117.480, 227.725], ["M9", 117.480, 229.325], ["M9", 117.480, 230.925], ["M9", 117.480, 232.525], ["M9", 117.480, 234.125], ["M9", 117.480, 235.725], ["M9", 117.480, 237.325], ["M9", 236.280, 214.925], ["M9", 236.280, 216.525], ["M9", 236.280, 218.125], ["M9", 236.280, 219.725], ["M9", 236.280, 221.325], ["M9", 236.280, 222.925], ["M9", 236.280, 224.525], ["M9", 236.280, 226.125], ["M9", 236.280, 227.725], ["M9", 236.280, 229.325], ["M9", 236.280, 230.925], ["M9", 236.280, 232.525], ["M9", 236.280, 234.125], ["M9", 236.280, 235.725], ["M9", 236.280, 237.325], ["M9", 225.480, 214.925], ["M9", 225.480, 216.525], ["M9", 225.480, 218.125], ["M9", 225.480, 219.725], ["M9", 225.480, 221.325], ["M9", 225.480, 222.925], ["M9", 225.480, 224.525], ["M9", 225.480, 226.125], ["M9", 225.480, 227.725], ["M9", 225.480, 229.325], ["M9", 225.480, 230.925], ["M9", 225.480, 232.525], ["M9", 225.480, 234.125], ["M9", 225.480, 235.725], ["M9", 225.480, 237.325], ["M9", 214.680, 214.925], ["M9", 214.680, 216.525], ["M9", 214.680, 218.125], ["M9", 214.680, 219.725], ["M9", 214.680, 221.325], ["M9", 214.680, 222.925], ["M9", 214.680, 224.525], ["M9", 214.680, 226.125], ["M9", 214.680, 227.725], ["M9", 214.680, 229.325], ["M9", 214.680, 230.925], ["M9", 214.680, 232.525], ["M9", 214.680, 234.125], ["M9", 214.680, 235.725], ["M9", 214.680, 237.325], ["M9", 85.080, 264.925], ["M9", 85.080, 266.525], ["M9", 85.080, 268.125], ["M9", 85.080, 269.725], ["M9", 85.080, 271.325], ["M9", 85.080, 272.925], ["M9", 85.080, 274.525], ["M9", 85.080, 276.125], ["M9", 85.080, 277.725], ["M9", 85.080, 279.325], ["M9", 85.080, 280.925], ["M9", 85.080, 282.525], ["M9", 85.080, 284.125], ["M9", 85.080, 285.725], ["M9", 85.080, 287.325], ["M9", 74.280, 264.925], ["M9", 74.280, 266.525], ["M9", 74.280, 268.125], ["M9", 74.280, 269.725], ["M9", 74.280, 271.325], ["M9", 74.280, 272.925], ["M9", 74.280, 274.525], ["M9", 74.280, 276.125], ["M9", 74.280, 277.725], ["M9", 74.280, 279.325], ["M9", 74.280, 280.925], ["M9", 74.280, 282.525], ["M9", 74.280, 284.125], ["M9", 74.280, 285.725], ["M9", 74.280, 287.325], ["M9", 63.480, 264.925], ["M9", 63.480, 266.525], ["M9", 63.480, 268.125], ["M9", 63.480, 269.725], ["M9", 63.480, 271.325], ["M9", 63.480, 272.925], ["M9", 63.480, 274.525], ["M9", 63.480, 276.125], ["M9", 63.480, 277.725], ["M9", 63.480, 279.325], ["M9", 63.480, 280.925], ["M9", 63.480, 282.525], ["M9", 63.480, 284.125], ["M9", 63.480, 285.725], ["M9", 63.480, 287.325], ["M9", 182.280, 264.925], ["M9", 182.280, 266.525], ["M9", 182.280, 268.125], ["M9", 182.280, 269.725], ["M9", 182.280, 271.325], ["M9", 182.280, 272.925], ["M9", 182.280, 274.525], ["M9", 182.280, 276.125], ["M9", 182.280, 277.725], ["M9", 182.280, 279.325], ["M9", 182.280, 280.925], ["M9", 182.280, 282.525], ["M9", 182.280, 284.125], ["M9", 182.280, 285.725], ["M9", 182.280, 287.325], ["M9", 171.480, 264.925], ["M9", 171.480, 266.525], ["M9", 171.480, 268.125], ["M9", 171.480, 269.725], ["M9", 171.480, 271.325], ["M9", 171.480, 272.925], ["M9", 171.480, 274.525], ["M9", 171.480, 276.125], ["M9", 171.480, 277.725], ["M9", 171.480, 279.325], ["M9", 171.480, 280.925], ["M9", 171.480, 282.525], ["M9", 171.480, 284.125], ["M9", 171.480, 285.725], ["M9", 171.480, 287.325], ["M9", 279.480, 264.925], ["M9", 279.480, 266.525], ["M9", 279.480, 268.125], ["M9", 279.480, 269.725], ["M9", 279.480, 271.325], ["M9", 279.480, 272.925], ["M9", 279.480, 274.525], ["M9", 279.480, 276.125], ["M9", 279.480, 277.725], ["M9", 279.480, 279.325], ["M9", 279.480, 280.925], ["M9", 279.480, 282.525], ["M9", 279.480, 284.125], ["M9", 279.480, 285.725], ["M9", 279.480, 287.325], ["M9", 268.680, 264.925], ["M9", 268.680, 266.525], ["M9", 268.680, 268.125], ["M9", 268.680, 269.725], ["M9", 268.680, 271.325], ["M9", 268.680, 272.925], ["M9", 268.680, 274.525], ["M9", 268.680, 276.125], ["M9", 268.680, 277.725], ["M9", 268.680, 279.325], ["M9", 268.680, 280.925], ["M9", 268.680, 282.525], ["M9", 268.680, 284.125], ["M9", 268.680, 285.725], ["M9", 268.680, 287.325], ["M9", 31.080, 314.925], ["M9", 31.080, 316.525], ["M9", 31.080, 318.125], ["M9", 31.080, 319.725], ["M9", 31.080, 321.325], ["M9", 31.080, 322.925], ["M9", 31.080, 324.525], ["M9", 31.080, 326.125], ["M9", 31.080, 327.725], ["M9", 31.080, 329.325], ["M9", 31.080, 330.925], ["M9", 31.080, 332.525], ["M9", 31.080, 334.125], ["M9", 31.080, 335.725], ["M9", 31.080, 337.325], ["M9", 20.280, 314.925], ["M9", 20.280, 316.525], ["M9", 20.280, 318.125], ["M9", 20.280, 319.725], ["M9", 20.280, 321.325], ["M9", 20.280, 322.925], ["M9", 20.280, 324.525], ["M9", 20.280, 326.125], ["M9", 20.280, 327.725], ["M9", 20.280, 329.325], ["M9", 20.280, 330.925], ["M9", 20.280, 332.525], ["M9", 20.280, 334.125], ["M9", 20.280, 335.725], ["M9", 20.280, 337.325], ["M9", 128.280, 314.925], ["M9", 128.280, 316.525], ["M9", 128.280, 318.125], ["M9", 128.280, 319.725], ["M9", 128.280, 321.325], ["M9", 128.280, 322.925], ["M9", 128.280, 324.525], ["M9", 128.280, 326.125], ["M9", 128.280, 327.725], ["M9", 128.280, 329.325], ["M9", 128.280, 330.925], ["M9", 128.280, 332.525], ["M9", 128.280, 334.125], ["M9", 128.280, 335.725], ["M9", 128.280, 337.325], ["M9", 117.480, 314.925], ["M9", 117.480, 316.525], ["M9", 117.480, 318.125], ["M9", 117.480, 319.725], ["M9", 117.480, 321.325], ["M9", 117.480, 322.925], ["M9", 117.480, 324.525], ["M9", 117.480, 326.125], ["M9", 117.480, 327.725], ["M9", 117.480, 329.325], ["M9", 117.480, 330.925], ["M9", 117.480, 332.525], ["M9", 117.480, 334.125], ["M9", 117.480, 335.725], ["M9", 117.480, 337.325], ["M9", 236.280, 314.925], ["M9", 236.280, 316.525], ["M9", 236.280, 318.125], ["M9", 236.280, 319.725], ["M9", 236.280, 321.325], ["M9", 236.280, 322.925], ["M9", 236.280, 324.525], ["M9", 236.280, 326.125], ["M9", 236.280, 327.725], ["M9", 236.280, 329.325], ["M9", 236.280, 330.925], ["M9", 236.280, 332.525], ["M9", 236.280, 334.125], ["M9", 236.280, 335.725], ["M9", 236.280, 337.325], ["M9", 225.480, 314.925], ["M9", 225.480, 316.525], ["M9", 225.480, 318.125], ["M9", 225.480, 319.725], ["M9", 225.480, 321.325], ["M9", 225.480, 322.925], ["M9", 225.480, 324.525], ["M9", 225.480, 326.125], ["M9", 225.480, 327.725], ["M9", 225.480, 329.325], ["M9", 225.480, 330.925], ["M9", 225.480, 332.525], ["M9", 225.480, 334.125], ["M9", 225.480, 335.725], ["M9", 225.480, 337.325], ["M9", 214.680, 314.925], ["M9", 214.680, 316.525], ["M9", 214.680, 318.125], ["M9", 214.680, 319.725], ["M9", 214.680, 321.325], ["M9", 214.680, 322.925], ["M9", 214.680, 324.525], ["M9", 214.680, 326.125], ["M9", 214.680, 327.725], ["M9", 214.680, 329.325], ["M9", 214.680, 330.925], ["M9", 214.680, 332.525], ["M9", 214.680, 334.125], ["M9", 214.680, 335.725], ["M9", 214.680, 337.325], ["M9", 85.080, 364.925], ["M9", 85.080, 366.525], ["M9", 85.080, 368.125], ["M9", 85.080, 369.725], ["M9", 85.080, 371.325], ["M9", 85.080, 372.925], ["M9", 85.080, 374.525], ["M9", 85.080, 376.125], ["M9", 85.080, 377.725], ["M9", 85.080, 379.325], ["M9", 85.080, 380.925], ["M9", 85.080, 382.525], ["M9", 85.080, 384.125], ["M9", 85.080, 385.725], ["M9", 85.080, 387.325], ["M9", 74.280, 364.925], ["M9", 74.280, 366.525], ["M9", 74.280, 368.125], ["M9", 74.280, 369.725], ["M9", 74.280, 371.325], ["M9", 74.280, 372.925], ["M9", 74.280, 374.525], ["M9", 74.280, 376.125], ["M9", 74.280, 377.725], ["M9", 74.280, 379.325], ["M9", 74.280, 380.925], ["M9", 74.280, 382.525], ["M9", 74.280, 384.125], ["M9", 74.280, 385.725], ["M9", 74.280, 387.325], ["M9", 63.480, 364.925], ["M9", 63.480, 366.525], ["M9", 63.480, 368.125], ["M9", 63.480, 369.725], ["M9", 63.480, 371.325], ["M9", 63.480, 372.925], ["M9", 63.480, 374.525], ["M9", 63.480, 376.125], ["M9", 63.480, 377.725], ["M9", 63.480, 379.325], ["M9", 63.480, 380.925], ["M9", 63.480, 382.525], ["M9", 63.480, 384.125], ["M9", 63.480, 385.725], ["M9", 63.480, 387.325], ["M9", 182.280, 364.925], ["M9", 182.280, 366.525], ["M9", 182.280, 368.125], ["M9", 182.280, 369.725], ["M9", 182.280, 371.325], ["M9", 182.280, 372.925], ["M9", 182.280, 374.525], ["M9", 182.280, 376.125], ["M9", 182.280, 377.725], ["M9", 182.280, 379.325], ["M9", 182.280, 380.925], ["M9", 182.280, 382.525], ["M9", 182.280, 384.125], ["M9", 182.280, 385.725], ["M9", 182.280, 387.325], ["M9", 171.480, 364.925], ["M9", 171.480, 366.525], ["M9", 171.480, 368.125], ["M9", 171.480, 369.725], ["M9", 171.480, 371.325], ["M9", 171.480, 372.925], ["M9", 171.480, 374.525], ["M9", 171.480, 376.125], ["M9", 171.480, 377.725], ["M9", 171.480, 379.325], ["M9", 171.480, 380.925], ["M9", 171.480, 382.525], ["M9", 171.480, 384.125], ["M9", 171.480, 385.725], ["M9", 171.480, 387.325], ["M9", 279.480, 364.925], ["M9", 279.480, 366.525], ["M9", 279.480, 368.125], ["M9", 279.480, 369.725], ["M9", 279.480, 371.325], ["M9", 279.480, 372.925], ["M9", 279.480, 374.525], ["M9", 279.480, 376.125], ["M9", 279.480, 377.725], ["M9", 279.480, 379.325], ["M9", 279.480, 380.925], ["M9", 279.480, 382.525], ["M9", 279.480, 384.125], ["M9", 279.480, 385.725], ["M9", 279.480, 387.325], ["M9", 268.680, 364.925], ["M9", 268.680, 366.525], ["M9", 268.680, 368.125], ["M9", 268.680, 369.725], ["M9", 268.680, 371.325], ["M9", 268.680, 372.925], ["M9", 268.680, 374.525], ["M9", 268.680, 376.125], ["M9", 268.680, 377.725], ["M9", 268.680, 379.325], ["M9", 268.680, 380.925], ["M9", 268.680, 382.525], ["M9", 268.680, 384.125], ["M9", 268.680, 385.725], ["M9", 268.680, 387.325], ["M9", 31.080, 414.925], ["M9", 31.080, 416.525], ["M9", 31.080, 418.125], ["M9", 31.080, 419.725], ["M9", 31.080, 421.325], ["M9", 31.080, 422.925], ["M9", 31.080, 424.525], ["M9", 31.080, 426.125], ["M9", 31.080, 427.725], ["M9", 31.080, 429.325], ["M9", 31.080, 430.925], ["M9", 31.080, 432.525], ["M9", 31.080, 434.125], ["M9", 31.080, 435.725], ["M9", 31.080, 437.325], ["M9", 20.280, 414.925], ["M9", 20.280, 416.525], ["M9", 20.280, 418.125], ["M9", 20.280, 419.725], ["M9", 20.280, 421.325], ["M9", 20.280, 422.925], ["M9", 20.280, 424.525], ["M9", 20.280, 426.125], ["M9", 20.280, 427.725], ["M9", 20.280, 429.325], ["M9", 20.280, 430.925], ["M9", 20.280, 432.525], ["M9", 20.280, 434.125], ["M9", 20.280, 435.725], ["M9", 20.280, 437.325], ["M9", 128.280, 414.925], ["M9", 128.280, 416.525], ["M9", 128.280, 418.125], ["M9", 128.280, 419.725], ["M9", 128.280, 421.325], ["M9", 128.280, 422.925], ["M9", 128.280, 424.525], ["M9", 128.280, 426.125], ["M9", 128.280, 427.725], ["M9", 128.280, 429.325], ["M9", 128.280, 430.925], ["M9", 128.280, 432.525], ["M9", 128.280, 434.125], ["M9", 128.280, 435.725], ["M9", 128.280, 437.325], ["M9", 117.480, 414.925], ["M9", 117.480, 416.525], ["M9", 117.480, 418.125], ["M9", 117.480, 419.725], ["M9", 117.480, 421.325], ["M9", 117.480, 422.925], ["M9", 117.480, 424.525], ["M9", 117.480, 426.125], ["M9", 117.480, 427.725], ["M9", 117.480, 429.325], ["M9", 117.480, 430.925], ["M9", 117.480, 432.525], ["M9", 117.480, 434.125], ["M9", 117.480, 435.725], ["M9", 117.480, 437.325], ["M9", 236.280, 414.925], ["M9", 236.280, 416.525], ["M9", 236.280, 418.125], ["M9", 236.280, 419.725], ["M9", 236.280, 421.325], ["M9", 236.280, 422.925], ["M9", 236.280, 424.525], ["M9", 236.280, 426.125], ["M9", 236.280, 427.725], ["M9", 236.280, 429.325], ["M9", 236.280, 430.925], ["M9", 236.280, 432.525], ["M9", 236.280, 434.125], ["M9", 236.280, 435.725], ["M9", 236.280, 437.325], ["M9", 225.480, 414.925], ["M9", 225.480, 416.525], ["M9", 225.480, 418.125], ["M9", 225.480, 419.725], ["M9", 225.480, 421.325], ["M9", 225.480, 422.925], ["M9", 225.480, 424.525], ["M9", 225.480, 426.125], ["M9", 225.480, 427.725], ["M9", 225.480, 429.325], ["M9", 225.480, 430.925], ["M9", 225.480, 432.525], ["M9", 225.480, 434.125], ["M9", 225.480, 435.725], ["M9", 225.480, 437.325], ["M9", 214.680, 414.925], ["M9", 214.680, 416.525], ["M9", 214.680, 418.125], ["M9", 214.680, 419.725], ["M9", 214.680, 421.325], ["M9", 214.680, 422.925], ["M9", 214.680, 424.525], ["M9", 214.680, 426.125], ["M9", 214.680, 427.725], ["M9", 214.680, 429.325], ["M9", 214.680, 430.925], ["M9", 214.680, 432.525], ["M9", 214.680, 434.125], ["M9", 214.680, 435.725], ["M9", 214.680, 437.325]]
sources.VSS = [["M9", 82.680, 14.925], ["M9", 82.680, 16.525], ["M9", 82.680, 18.125], ["M9", 82.680, 19.725], ["M9", 82.680, 21.325], ["M9", 82.680, 22.925], ["M9", 82.680, 24.525], ["M9", 82.680, 26.125], ["M9", 82.680, 27.725], ["M9", 82.680, 29.325], ["M9", 82.680, 30.925], ["M9", 82.680, 32.525], ["M9", 82.680, 34.125], ["M9", 82.680, 35.725], ["M9", 82.680, 37.325], ["M9", 71.880, 14.925], ["M9", 71.880, 16.525], ["M9", 71.880, 18.125], ["M9", 71.880, 19.725], ["M9", 71.880, 21.325], ["M9", 71.880, 22.925], ["M9", 71.880, 24.525], ["M9", 71.880, 26.125], ["M9", 71.880, 27.725], ["M9", 71.880, 29.325], ["M9", 71.880, 30.925], ["M9", 71.880, 32.525], ["M9", 71.880, 34.125], ["M9", 71.880, 35.725], ["M9", 71.880, 37.325], ["M9", 179.880, 14.925], ["M9", 179.880, 16.525], ["M9", 179.880, 18.125], ["M9", 179.880, 19.725], ["M9", 179.880, 21.325], ["M9", 179.880, 22.925], ["M9", 179.880, 24.525], ["M9", 179.880, 26.125], ["M9", 179.880, 27.725], ["M9", 179.880, 29.325], ["M9", 179.880, 30.925], ["M9", 179.880, 32.525], ["M9", 179.880, 34.125], ["M9", 179.880, 35.725], ["M9", 179.880, 37.325], ["M9", 169.080, 14.925], ["M9", 169.080, 16.525], ["M9", 169.080, 18.125], ["M9", 169.080, 19.725], ["M9", 169.080, 21.325], ["M9", 169.080, 22.925], ["M9", 169.080, 24.525], ["M9", 169.080, 26.125], ["M9", 169.080, 27.725], ["M9", 169.080, 29.325], ["M9", 169.080, 30.925], ["M9", 169.080, 32.525], ["M9", 169.080, 34.125], ["M9", 169.080, 35.725], ["M9", 169.080, 37.325], ["M9", 287.880, 14.925], ["M9", 287.880, 16.525], ["M9", 287.880, 18.125], ["M9", 287.880, 19.725], ["M9", 287.880, 21.325], ["M9", 287.880, 22.925], ["M9", 287.880, 24.525], ["M9", 287.880, 26.125], ["M9", 287.880, 27.725], ["M9", 287.880, 29.325], ["M9", 287.880, 30.925], ["M9", 287.880, 32.525], ["M9", 287.880, 34.125], ["M9", 287.880, 35.725], ["M9", 287.880, 37.325], ["M9", 277.080, 14.925], ["M9", 277.080, 16.525], ["M9", 277.080, 18.125], ["M9", 277.080, 19.725], ["M9", 277.080, 21.325], ["M9", 277.080, 22.925], ["M9", 277.080, 24.525], ["M9", 277.080, 26.125], ["M9", 277.080, 27.725], ["M9", 277.080, 29.325], ["M9", 277.080, 30.925], ["M9", 277.080, 32.525], ["M9", 277.080, 34.125], ["M9", 277.080, 35.725], ["M9", 277.080, 37.325], ["M9", 266.280, 14.925], ["M9", 266.280, 16.525], ["M9", 266.280, 18.125], ["M9", 266.280, 19.725], ["M9", 266.280, 21.325], ["M9", 266.280, 22.925], ["M9", 266.280, 24.525], ["M9", 266.280, 26.125], ["M9", 266.280, 27.725], ["M9", 266.280, 29.325], ["M9", 266.280, 30.925], ["M9", 266.280, 32.525], ["M9", 266.280, 34.125], ["M9", 266.280, 35.725], ["M9", 266.280, 37.325], ["M9", 28.680, 64.925], ["M9", 28.680, 66.525], ["M9", 28.680, 68.125], ["M9", 28.680, 69.725], ["M9", 28.680, 71.325], ["M9", 28.680, 72.925], ["M9", 28.680, 74.525], ["M9", 28.680, 76.125], ["M9", 28.680, 77.725], ["M9", 28.680, 79.325], ["M9", 28.680, 80.925], ["M9", 28.680, 82.525], ["M9", 28.680, 84.125], ["M9", 28.680, 85.725], ["M9", 28.680, 87.325], ["M9", 17.880, 64.925], ["M9", 17.880, 66.525], ["M9", 17.880, 68.125], ["M9", 17.880, 69.725], ["M9", 17.880, 71.325], ["M9", 17.880, 72.925], ["M9", 17.880, 74.525], ["M9", 17.880, 76.125], ["M9", 17.880, 77.725], ["M9", 17.880, 79.325], ["M9", 17.880, 80.925], ["M9", 17.880, 82.525], ["M9", 17.880, 84.125], ["M9", 17.880, 85.725], ["M9", 17.880, 87.325], ["M9", 136.680, 64.925], ["M9", 136.680, 66.525], ["M9", 136.680, 68.125], ["M9", 136.680, 69.725], ["M9", 136.680, 71.325], ["M9", 136.680, 72.925], ["M9", 136.680, 74.525], ["M9", 136.680, 76.125], ["M9", 136.680, 77.725], ["M9", 136.680, 79.325], ["M9", 136.680, 80.925], ["M9", 136.680, 82.525], ["M9", 136.680, 84.125], ["M9", 136.680, 85.725], ["M9", 136.680, 87.325], ["M9", 125.880, 64.925], ["M9", 125.880, 66.525], ["M9", 125.880, 68.125], ["M9", 125.880, 69.725], ["M9", 125.880, 71.325], ["M9", 125.880, 72.925], ["M9", 125.880, 74.525], ["M9", 125.880, 76.125], ["M9", 125.880, 77.725], ["M9", 125.880, 79.325], ["M9", 125.880, 80.925], ["M9", 125.880, 82.525], ["M9", 125.880, 84.125], ["M9", 125.880, 85.725], ["M9", 125.880, 87.325], ["M9", 115.080, 64.925], ["M9", 115.080, 66.525], ["M9", 115.080, 68.125], ["M9", 115.080, 69.725], ["M9", 115.080, 71.325], ["M9", 115.080, 72.925], ["M9", 115.080, 74.525], ["M9", 115.080, 76.125], ["M9", 115.080, 77.725], ["M9", 115.080, 79.325], ["M9", 115.080, 80.925], ["M9", 115.080, 82.525], ["M9", 115.080, 84.125], ["M9", 115.080, 85.725], ["M9", 115.080, 87.325], ["M9", 233.880, 64.925], ["M9", 233.880, 66.525], ["M9", 233.880, 68.125], ["M9", 233.880, 69.725], ["M9", 233.880, 71.325], ["M9", 233.880, 72.925], ["M9", 233.880, 74.525], ["M9", 233.880, 76.125], ["M9", 233.880, 77.725], ["M9", 233.880, 79.325], ["M9", 233.880, 80.925], ["M9", 233.880, 82.525], ["M9", 233.880, 84.125], ["M9", 233.880, 85.725], ["M9", 233.880, 87.325], ["M9", 223.080, 64.925], ["M9", 223.080, 66.525], ["M9", 223.080, 68.125], ["M9", 223.080, 69.725], ["M9", 223.080, 71.325], ["M9", 223.080, 72.925], ["M9", 223.080, 74.525], ["M9", 223.080, 76.125], ["M9", 223.080, 77.725], ["M9", 223.080, 79.325], ["M9", 223.080, 80.925], ["M9", 223.080, 82.525], ["M9", 223.080, 84.125], ["M9", 223.080, 85.725], ["M9", 223.080, 87.325], ["M9", 82.680, 114.925], ["M9", 82.680, 116.525], ["M9", 82.680, 118.125], ["M9", 82.680, 119.725], ["M9", 82.680, 121.325], ["M9", 82.680, 122.925], ["M9", 82.680, 124.525], ["M9", 82.680, 126.125], ["M9", 82.680, 127.725], ["M9", 82.680, 129.325], ["M9", 82.680, 130.925], ["M9", 82.680, 132.525], ["M9", 82.680, 134.125], ["M9", 82.680, 135.725], ["M9", 82.680, 137.325], ["M9", 71.880, 114.925], ["M9", 71.880, 116.525], ["M9", 71.880, 118.125], ["M9", 71.880, 119.725], ["M9", 71.880, 121.325], ["M9", 71.880, 122.925], ["M9", 71.880, 124.525], ["M9", 71.880, 126.125], ["M9", 71.880, 127.725], ["M9", 71.880, 129.325], ["M9", 71.880, 130.925], ["M9", 71.880, 132.525], ["M9", 71.880, 134.125], ["M9", 71.880, 135.725], ["M9", 71.880, 137.325], ["M9", 179.880, 114.925], ["M9", 179.880, 116.525], ["M9", 179.880, 118.125], ["M9", 179.880, 119.725], ["M9", 179.880, 121.325], ["M9", 179.880, 122.925], ["M9", 179.880, 124.525], ["M9", 179.880, 126.125], ["M9", 179.880, 127.725], ["M9", 179.880, 129.325], ["M9", 179.880, 130.925], ["M9", 179.880, 132.525], ["M9", 179.880, 134.125], ["M9", 179.880, 135.725], ["M9", 179.880, 137.325], ["M9", 169.080, 114.925], ["M9", 169.080, 116.525], ["M9", 169.080, 118.125], ["M9", 169.080, 119.725], ["M9", 169.080, 121.325], ["M9", 169.080, 122.925], ["M9", 169.080, 124.525], ["M9", 169.080, 126.125], ["M9", 169.080, 127.725], ["M9", 169.080, 129.325], ["M9", 169.080, 130.925], ["M9", 169.080, 132.525], ["M9", 169.080, 134.125], ["M9", 169.080, 135.725], ["M9", 169.080, 137.325], ["M9", 287.880, 114.925], ["M9", 287.880, 116.525], ["M9", 287.880, 118.125], ["M9", 287.880, 119.725], ["M9", 287.880, 121.325], ["M9", 287.880, 122.925], ["M9", 287.880, 124.525], ["M9", 287.880, 126.125], ["M9", 287.880, 127.725], ["M9", 287.880, 129.325], ["M9", 287.880, 130.925], ["M9", 287.880, 132.525], ["M9", 287.880, 134.125], ["M9", 287.880, 135.725], ["M9", 287.880, 137.325], ["M9", 277.080, 114.925], ["M9", 277.080, 116.525], ["M9", 277.080, 118.125], ["M9", 277.080, 119.725], ["M9", 277.080, 121.325], ["M9", 277.080, 122.925], ["M9", 277.080, 124.525], ["M9", 277.080, 126.125], ["M9", 277.080, 127.725], ["M9", 277.080, 129.325], ["M9", 277.080, 130.925], ["M9", 277.080, 132.525], ["M9", 277.080, 134.125], ["M9", 277.080, 135.725], ["M9", 277.080, 137.325], ["M9", 266.280, 114.925], ["M9", 266.280, 116.525], ["M9", 266.280, 118.125], ["M9", 266.280, 119.725], ["M9", 266.280, 121.325], ["M9", 266.280, 122.925], ["M9", 266.280, 124.525], ["M9", 266.280, 126.125], ["M9", 266.280, 127.725], ["M9", 266.280, 129.325], ["M9", 266.280, 130.925], ["M9", 266.280, 132.525], ["M9", 266.280, 134.125], ["M9", 266.280, 135.725], ["M9", 266.280, 137.325], ["M9", 28.680, 164.925], ["M9", 28.680, 166.525], ["M9", 28.680, 168.125], ["M9", 28.680, 169.725], ["M9", 28.680, 171.325], ["M9", 28.680, 172.925], ["M9", 28.680, 174.525], ["M9", 28.680, 176.125], ["M9", 28.680, 177.725], ["M9", 28.680, 179.325], ["M9", 28.680, 180.925], ["M9", 28.680, 182.525], ["M9", 28.680, 184.125], ["M9", 28.680, 185.725], ["M9", 28.680, 187.325], ["M9", 17.880, 164.925], ["M9", 17.880, 166.525], ["M9", 17.880, 168.125], ["M9", 17.880, 169.725], ["M9", 17.880, 171.325], ["M9", 17.880, 172.925], ["M9", 17.880, 174.525], ["M9", 17.880, 176.125], ["M9", 17.880, 177.725], ["M9", 17.880, 179.325], ["M9", 17.880, 180.925], ["M9", 17.880, 182.525], ["M9", 17.880, 184.125], ["M9", 17.880, 185.725], ["M9", 17.880, 187.325], ["M9", 136.680, 164.925], ["M9", 136.680, 166.525], ["M9", 136.680, 168.125], ["M9", 136.680, 169.725], ["M9", 136.680, 171.325], ["M9", 136.680, 172.925], ["M9", 136.680, 174.525], ["M9", 136.680, 176.125], ["M9", 136.680, 177.725], ["M9", 136.680, 179.325], ["M9", 136.680, 180.925], ["M9", 136.680, 182.525], ["M9", 136.680, 184.125], ["M9", 136.680, 185.725], ["M9", 136.680, 187.325], ["M9", 125.880, 164.925], ["M9", 125.880, 166.525], ["M9", 125.880, 168.125], ["M9", 125.880, 169.725], ["M9", 125.880, 171.325], ["M9", 125.880, 172.925], ["M9", 125.880, 174.525], ["M9", 125.880, 176.125], ["M9", 125.880, 177.725], ["M9", 125.880, 179.325], ["M9", 125.880, 180.925], ["M9", 125.880, 182.525], ["M9", 125.880, 184.125], ["M9", 125.880, 185.725], ["M9", 125.880, 187.325], ["M9", 115.080, 164.925], ["M9", 115.080, 166.525], ["M9", 115.080, 168.125], ["M9", 115.080, 169.725], ["M9", 115.080, 171.325], ["M9", 115.080, 172.925], ["M9", 115.080, 174.525], ["M9", 115.080, 176.125], ["M9", 115.080, 177.725], ["M9", 115.080, 179.325], ["M9", 115.080, 180.925], ["M9", 115.080, 182.525], ["M9", 115.080, 184.125], ["M9", 115.080, 185.725], ["M9", 115.080, 187.325], ["M9", 233.880, 164.925], ["M9", 233.880, 166.525], ["M9", 233.880, 168.125], ["M9", 233.880, 169.725], ["M9", 233.880, 171.325], ["M9", 233.880, 172.925], ["M9", 233.880, 174.525], ["M9", 233.880, 176.125], ["M9", 233.880, 177.725], ["M9", 233.880, 179.325], ["M9", 233.880, 180.925], ["M9", 233.880, 182.525], ["M9", 233.880, 184.125], ["M9", 233.880, 185.725], ["M9", 233.880, 187.325], ["M9", 223.080, 164.925], ["M9", 223.080, 166.525], ["M9", 223.080, 168.125], ["M9", 223.080, 169.725], ["M9", 223.080, 171.325], ["M9", 223.080, 172.925], ["M9", 223.080, 174.525], ["M9", 223.080, 176.125], ["M9", 223.080, 177.725], ["M9", 223.080, 179.325], ["M9", 223.080, 180.925], ["M9", 223.080, 182.525], ["M9", 223.080, 184.125], ["M9", 223.080, 185.725], ["M9", 223.080, 187.325], ["M9", 82.680, 214.925], ["M9", 82.680, 216.525], ["M9", 82.680, 218.125], ["M9", 82.680, 219.725], ["M9", 82.680, 221.325], ["M9", 82.680, 222.925], ["M9", 82.680, 224.525], ["M9", 82.680, 226.125], ["M9", 82.680, 227.725], ["M9", 82.680, 229.325], ["M9", 82.680, 230.925], ["M9", 82.680, 232.525], ["M9", 82.680, 234.125], ["M9", 82.680, 235.725], ["M9", 82.680, 237.325], ["M9", 71.880, 214.925], ["M9", 71.880, 216.525], ["M9", 71.880, 218.125], ["M9", 71.880, 219.725], ["M9", 71.880, 221.325], ["M9", 71.880, 222.925], ["M9", 71.880, 224.525], ["M9", 71.880, 226.125], ["M9", 71.880, 227.725], ["M9", 71.880, 229.325], ["M9", 71.880, 230.925], ["M9", 71.880, 232.525], ["M9", 71.880, 234.125], ["M9", 71.880, 235.725], ["M9", 71.880, 237.325], ["M9", 179.880, 214.925], ["M9", 179.880, 216.525], ["M9", 179.880, 218.125], ["M9", 179.880, 219.725], ["M9", 179.880, 221.325], ["M9", 179.880, 222.925], ["M9", 179.880, 224.525], ["M9", 179.880, 226.125], ["M9", 179.880, 227.725], ["M9", 179.880, 229.325], ["M9", 179.880, 230.925], ["M9", 179.880, 232.525], ["M9", 179.880, 234.125], ["M9", 179.880, 235.725], ["M9", 179.880, 237.325], ["M9", 169.080, 214.925], ["M9", 169.080, 216.525], ["M9", 169.080, 218.125], ["M9", 169.080, 219.725], ["M9", 169.080, 221.325], ["M9", 169.080, 222.925], ["M9", 169.080, 224.525], ["M9", 169.080, 226.125], ["M9", 169.080, 227.725], ["M9", 169.080, 229.325], ["M9", 169.080, 230.925], ["M9", 169.080, 232.525], ["M9", 169.080, 234.125], ["M9", 169.080, 235.725], ["M9", 169.080, 237.325], ["M9", 287.880, 214.925], ["M9", 287.880, 216.525], ["M9", 287.880, 218.125], ["M9", 287.880, 219.725], ["M9", 287.880, 221.325], ["M9", 287.880, 222.925], ["M9", 287.880, 224.525], ["M9", 287.880, 226.125], ["M9", 287.880, 227.725], ["M9", 287.880, 229.325], ["M9", 287.880, 230.925], ["M9", 287.880, 232.525], ["M9", 287.880, 234.125], ["M9", 287.880, 235.725], ["M9", 287.880, 237.325], ["M9", 277.080, 214.925], ["M9", 277.080, 216.525], ["M9", 277.080, 218.125], ["M9", 277.080, 219.725], ["M9", 277.080, 221.325], ["M9", 277.080, 222.925], ["M9", 277.080, 224.525], ["M9", 277.080, 226.125], ["M9", 277.080, 227.725], ["M9", 277.080, 229.325], ["M9", 277.080, 230.925], ["M9", 277.080, 232.525], ["M9", 277.080, 234.125], ["M9", 277.080, 235.725], ["M9", 277.080, 237.325], ["M9", 266.280, 214.925], ["M9", 266.280, 216.525], ["M9", 266.280, 218.125], ["M9", 266.280, 219.725], ["M9", 266.280, 221.325], ["M9", 266.280, 222.925], ["M9", 266.280, 224.525], ["M9", 266.280, 226.125], ["M9", 266.280, 227.725], ["M9", 266.280, 229.325], ["M9", 266.280, 230.925], ["M9", 266.280, 232.525], ["M9", 266.280, 234.125], ["M9", 266.280, 235.725], ["M9", 266.280, 237.325], ["M9", 28.680, 264.925], ["M9", 28.680, 266.525], ["M9", 28.680, 268.125], ["M9", 28.680, 269.725], ["M9", 28.680, 271.325], ["M9", 28.680, 272.925], ["M9", 28.680, 274.525], ["M9", 28.680, 276.125], ["M9", 28.680, 277.725], ["M9", 28.680, 279.325], ["M9", 28.680, 280.925], ["M9", 28.680, 282.525], ["M9", 28.680, 284.125], ["M9", 28.680, 285.725], ["M9", 28.680, 287.325], ["M9", 17.880, 264.925], ["M9", 17.880, 266.525], ["M9", 17.880, 268.125], ["M9", 17.880, 269.725], ["M9", 17.880, 271.325], ["M9", 17.880, 272.925], ["M9", 17.880, 274.525], ["M9", 17.880, 276.125], ["M9", 17.880, 277.725], ["M9", 17.880, 279.325], ["M9", 17.880, 280.925], ["M9", 17.880, 282.525], ["M9", 17.880, 284.125], ["M9", 17.880, 285.725], ["M9", 17.880, 287.325], ["M9", 136.680, 264.925], ["M9", 136.680, 266.525], ["M9", 136.680, 268.125], ["M9", 136.680, 269.725], ["M9", 136.680, 271.325], ["M9", 136.680, 272.925], ["M9", 136.680, 274.525], ["M9", 136.680, 276.125], ["M9", 136.680, 277.725], ["M9", 136.680, 279.325], ["M9", 136.680, 280.925], ["M9", 136.680, 282.525], ["M9", 136.680, 284.125], ["M9", 136.680, 285.725], ["M9", 136.680, 287.325], ["M9", 125.880, 264.925], ["M9", 125.880, 266.525], ["M9", 125.880, 268.125], ["M9", 125.880, 269.725], ["M9", 125.880, 271.325], ["M9", 125.880, 272.925], ["M9", 125.880, 274.525], ["M9", 125.880, 276.125], ["M9", 125.880, 277.725], ["M9", 125.880, 279.325], ["M9", 125.880, 280.925], ["M9", 125.880, 282.525], ["M9", 125.880, 284.125], ["M9", 125.880, 285.725], ["M9", 125.880, 287.325], ["M9", 115.080, 264.925], ["M9", 115.080, 266.525], ["M9", 115.080, 268.125], ["M9", 115.080, 269.725], ["M9", 115.080, 271.325], ["M9", 115.080, 272.925], ["M9", 115.080, 274.525], ["M9", 115.080, 276.125], ["M9", 115.080, 277.725], ["M9", 115.080, 279.325], ["M9", 115.080, 280.925], ["M9", 115.080, 282.525], ["M9", 115.080, 284.125], ["M9", 115.080, 285.725], ["M9", 115.080, 287.325], ["M9", 233.880, 264.925], ["M9", 233.880, 266.525], ["M9", 233.880, 268.125], ["M9", 233.880, 269.725], ["M9", 233.880, 271.325], ["M9", 233.880, 272.925], ["M9", 233.880, 274.525], ["M9", 233.880, 276.125], ["M9", 233.880, 277.725], ["M9", 233.880, 279.325], ["M9", 233.880, 280.925], ["M9", 233.880, 282.525], ["M9", 233.880, 284.125], ["M9", 233.880, 285.725], ["M9", 233.880, 287.325], ["M9", 223.080, 264.925], ["M9", 223.080, 266.525], ["M9", 223.080, 268.125], ["M9", 223.080, 269.725], ["M9", 223.080, 271.325], ["M9", 223.080, 272.925], ["M9", 223.080, 274.525], ["M9", 223.080, 276.125], ["M9", 223.080, 277.725], ["M9", 223.080, 279.325], ["M9", 223.080, 280.925], ["M9", 223.080, 282.525], ["M9", 223.080, 284.125], ["M9", 223.080, 285.725], ["M9", 223.080, 287.325], ["M9", 82.680, 314.925], ["M9", 82.680, 316.525], ["M9", 82.680, 318.125], ["M9", 82.680, 319.725], ["M9", 82.680, 321.325], ["M9", 82.680, 322.925], ["M9", 82.680, 324.525], ["M9", 82.680, 326.125], ["M9", 82.680, 327.725], ["M9", 82.680, 329.325], ["M9", 82.680, 330.925], ["M9", 82.680, 332.525], ["M9", 82.680, 334.125], ["M9", 82.680, 335.725], ["M9", 82.680, 337.325], ["M9", 71.880, 314.925], ["M9", 71.880, 316.525], ["M9", 71.880, 318.125], ["M9", 71.880, 319.725], ["M9", 71.880, 321.325], ["M9", 71.880, 322.925], ["M9", 71.880, 324.525], ["M9", 71.880, 326.125], ["M9", 71.880, 327.725], ["M9", 71.880, 329.325], ["M9", 71.880, 330.925], ["M9", 71.880, 332.525], ["M9", 71.880, 334.125], ["M9", 71.880, 335.725], ["M9", 71.880, 337.325], ["M9", 179.880, 314.925], ["M9", 179.880, 316.525], ["M9", 179.880, 318.125], ["M9", 179.880, 319.725], ["M9", 179.880, 321.325], ["M9", 179.880, 322.925], ["M9", 179.880, 324.525], ["M9", 179.880, 326.125], ["M9", 179.880, 327.725], ["M9", 179.880, 329.325], ["M9", 179.880, 330.925], ["M9", 179.880, 332.525], ["M9", 179.880, 334.125], ["M9", 179.880, 335.725], ["M9", 179.880, 337.325], ["M9", 169.080, 314.925], ["M9", 169.080, 316.525], ["M9", 169.080, 318.125], ["M9", 169.080, 319.725], ["M9", 169.080, 321.325], ["M9", 169.080, 322.925], ["M9", 169.080, 324.525], ["M9", 169.080, 326.125], ["M9", 169.080, 327.725], ["M9", 169.080, 329.325], ["M9", 169.080, 330.925], ["M9", 169.080, 332.525], ["M9", 169.080, 334.125], ["M9", 169.080, 335.725], ["M9", 169.080, 337.325], ["M9", 287.880, 314.925], ["M9", 287.880, 316.525], ["M9", 287.880, 318.125], ["M9", 287.880, 319.725], ["M9", 287.880, 321.325], ["M9", 287.880, 322.925], ["M9", 287.880, 324.525], ["M9", 287.880, 326.125], ["M9", 287.880, 327.725], ["M9", 287.880, 329.325], ["M9", 287.880, 330.925], ["M9", 287.880, 332.525], ["M9", 287.880, 334.125], ["M9", 287.880, 335.725], ["M9", 287.880, 337.325], ["M9", 277.080, 314.925], ["M9", 277.080, 316.525], ["M9", 277.080, 318.125], ["M9", 277.080, 319.725], ["M9", 277.080, 321.325], ["M9", 277.080, 322.925], ["M9", 277.080, 324.525], ["M9", 277.080, 326.125], ["M9", 277.080, 327.725], ["M9", 277.080, 329.325], ["M9", 277.080, 330.925], ["M9", 277.080, 332.525], ["M9", 277.080, 334.125], ["M9", 277.080, 335.725], ["M9", 277.080, 337.325], ["M9", 266.280, 314.925], ["M9", 266.280, 316.525], ["M9", 266.280, 318.125], ["M9", 266.280, 319.725], ["M9", 266.280, 321.325], ["M9", 266.280, 322.925], ["M9", 266.280, 324.525], ["M9", 266.280, 326.125], ["M9", 266.280, 327.725], ["M9", 266.280, 329.325], ["M9", 266.280, 330.925], ["M9", 266.280, 332.525], ["M9", 266.280, 334.125], ["M9", 266.280, 335.725], ["M9", 266.280, 337.325], ["M9", 28.680, 364.925], ["M9", 28.680, 366.525], ["M9", 28.680, 368.125], ["M9", 28.680, 369.725], ["M9", 28.680, 371.325], ["M9", 28.680, 372.925], ["M9", 28.680, 374.525], ["M9", 28.680, 376.125], ["M9", 28.680, 377.725], ["M9", 28.680, 379.325], ["M9", 28.680, 380.925], ["M9", 28.680, 382.525], ["M9", 28.680, 384.125], ["M9", 28.680, 385.725], ["M9", 28.680, 387.325], ["M9", 17.880, 364.925], ["M9", 17.880, 366.525], ["M9", 17.880, 368.125], ["M9", 17.880, 369.725], ["M9", 17.880, 371.325], ["M9", 17.880, 372.925], ["M9", 17.880, 374.525], ["M9", 17.880, 376.125], ["M9", 17.880, 377.725], ["M9", 17.880, 379.325], ["M9", 17.880, 380.925], ["M9", 17.880, 382.525], ["M9", 17.880, 384.125], ["M9", 17.880, 385.725], ["M9", 17.880, 387.325], ["M9", 136.680, 364.925], ["M9", 136.680, 366.525], ["M9", 136.680, 368.125], ["M9", 136.680, 369.725], ["M9", 136.680, 371.325], ["M9", 136.680, 372.925], ["M9", 136.680, 374.525], ["M9", 136.680, 376.125], ["M9", 136.680, 377.725], ["M9", 136.680, 379.325], ["M9", 136.680, 380.925], ["M9", 136.680, 382.525], ["M9", 136.680, 384.125], ["M9", 136.680, 385.725], ["M9", 136.680, 387.325], ["M9", 125.880, 364.925], ["M9", 125.880, 366.525], ["M9", 125.880, 368.125], ["M9", 125.880, 369.725], ["M9", 125.880, 371.325], ["M9", 125.880, 372.925], ["M9", 125.880, 374.525], ["M9", 125.880, 376.125], ["M9", 125.880, 377.725], ["M9", 125.880, 379.325], ["M9", 125.880, 380.925], ["M9", 125.880, 382.525], ["M9", 125.880, 384.125], ["M9", 125.880, 385.725], ["M9", 125.880, 387.325], ["M9", 115.080, 364.925], ["M9", 115.080, 366.525], ["M9", 115.080, 368.125], ["M9", 115.080, 369.725], ["M9", 115.080, 371.325], ["M9", 115.080, 372.925], ["M9", 115.080, 374.525], ["M9", 115.080, 376.125], ["M9", 115.080, 377.725], ["M9", 115.080, 379.325], ["M9", 115.080, 380.925], ["M9", 115.080, 382.525], ["M9", 115.080, 384.125], ["M9", 115.080, 385.725], ["M9", 115.080, 387.325], ["M9", 233.880, 364.925], ["M9", 233.880, 366.525], ["M9", 233.880, 368.125], ["M9", 233.880, 369.725], ["M9", 233.880, 371.325], ["M9", 233.880, 372.925], ["M9", 233.880, 374.525], ["M9", 233.880, 376.125], ["M9", 233.880, 377.725], ["M9", 233.880, 379.325], ["M9", 233.880, 380.925], ["M9", 233.880, 382.525], ["M9", 233.880, 384.125], ["M9", 233.880, 385.725], ["M9", 233.880, 387.325], ["M9", 223.080, 364.925], ["M9", 223.080, 366.525], ["M9", 223.080, 368.125], ["M9", 223.080, 369.725], ["M9", 223.080, 371.325], ["M9", 223.080, 372.925], ["M9", 223.080, 374.525], ["M9", 223.080, 376.125], ["M9", 223.080, 377.725], ["M9", 223.080, 379.325], ["M9", 223.080, 380.925], ["M9", 223.080, 382.525], ["M9", 223.080, 384.125], ["M9", 223.080, 385.725], ["M9", 223.080, 387.325], ["M9", 82.680, 414.925], ["M9", 82.680, 416.525], ["M9", 82.680, 418.125], ["M9", 82.680, 419.725], ["M9", 82.680, 421.325], ["M9", 82.680, 422.925], ["M9", 82.680, 424.525], ["M9", 82.680, 426.125], ["M9", 82.680, 427.725], ["M9", 82.680, 429.325], ["M9", 82.680, 430.925], ["M9", 82.680, 432.525], ["M9", 82.680, 434.125], ["M9", 82.680, 435.725], ["M9", 82.680, 437.325], ["M9", 71.880, 414.925], ["M9", 71.880, 416.525], ["M9", 71.880, 418.125], ["M9", 71.880, 419.725], ["M9", 71.880, 421.325], ["M9", 71.880, 422.925], ["M9", 71.880, 424.525], ["M9", 71.880, 426.125], ["M9", 71.880, 427.725], ["M9", 71.880, 429.325], ["M9", 71.880, 430.925], ["M9", 71.880, 432.525], ["M9", 71.880, 434.125], ["M9", 71.880, 435.725], ["M9", 71.880, 437.325], ["M9", 179.880, 414.925], ["M9", 179.880, 416.525], ["M9", 179.880, 418.125], ["M9", 179.880, 419.725], ["M9", 179.880, 421.325], ["M9", 179.880, 422.925], ["M9", 179.880, 424.525], ["M9", 179.880, 426.125], ["M9", 179.880, 427.725], ["M9", 179.880, 429.325], ["M9", 179.880, 430.925], ["M9", 179.880, 432.525], ["M9", 179.880, 434.125], ["M9", 179.880, 435.725], ["M9", 179.880, 437.325], ["M9", 169.080, 414.925], ["M9", 169.080, 416.525], ["M9", 169.080, 418.125], ["M9", 169.080, 419.725], ["M9", 169.080, 421.325], ["M9", 169.080, 422.925], ["M9", 169.080, 424.525], ["M9", 169.080, 426.125], ["M9", 169.080, 427.725], ["M9", 169.080, 429.325], ["M9", 169.080, 430.925], ["M9", 169.080, 432.525], ["M9", 169.080, 434.125], ["M9", 169.080, 435.725], ["M9", 169.080, 437.325], ["M9", 287.880, 414.925], ["M9", 287.880, 416.525], ["M9", 287.880, 418.125], ["M9", 287.880, 419.725], ["M9", 287.880, 421.325], ["M9", 287.880, 422.925], ["M9", 287.880, 424.525], ["M9", 287.880, 426.125], ["M9", 287.880, 427.725], ["M9", 287.880, 429.325], ["M9", 287.880, 430.925], ["M9", 287.880, 432.525], ["M9", 287.880, 434.125], ["M9", 287.880, 435.725], ["M9", 287.880, 437.325], ["M9", 277.080, 414.925], ["M9", 277.080, 416.525], ["M9", 277.080, 418.125], ["M9", 277.080, 419.725], ["M9", 277.080, 421.325], ["M9", 277.080, 422.925], ["M9", 277.080, 424.525], ["M9", 277.080, 426.125], ["M9", 277.080, 427.725], ["M9", 277.080, 429.325], ["M9", 277.080, 430.925], ["M9", 277.080, 432.525], ["M9", 277.080, 434.125], ["M9", 277.080, 435.725], ["M9", 277.080, 437.325], ["M9", 266.280, 414.925], ["M9", 266.280, 416.525], ["M9", 266.280, 418.125], ["M9", 266.280, 419.725], ["M9", 266.280, 421.325], ["M9", 266.280, 422.925], ["M9", 266.280, 424.525], ["M9", 266.280, 426.125], ["M9", 266.280, 427.725], ["M9", 266.280, 429.325], ["M9", 266.280, 430.925], ["M9", 266.280, 432.525], ["M9", 266.280, 434.125], ["M9", 266.280, 435.725], ["M9", 266.280, 437.325]]
