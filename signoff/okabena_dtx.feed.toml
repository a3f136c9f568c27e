# written by scripts/feed_points.py from build/pnr/7_eco.def; do not edit
# rows 43.2 um apart from y = 19.451 um
[power]
sources.VDD = [["M9", 196.440, 19.451], ["M9", 196.440, 62.651], ["M9", 185.640, 19.451], ["M9", 185.640, 62.651], ["M9", 174.840, 19.451], ["M9", 174.840, 62.651], ["M9", 164.040, 19.451], ["M9", 164.040, 62.651], ["M9", 153.240, 19.451], ["M9", 153.240, 62.651], ["M9", 142.440, 19.451], ["M9", 142.440, 62.651], ["M9", 131.640, 19.451], ["M9", 131.640, 62.651], ["M9", 120.840, 19.451], ["M9", 120.840, 62.651], ["M9", 110.040, 19.451], ["M9", 110.040, 62.651], ["M9", 99.240, 19.451], ["M9", 99.240, 62.651], ["M9", 99.240, 105.851], ["M9", 88.440, 19.451], ["M9", 88.440, 62.651], ["M9", 88.440, 105.851], ["M9", 77.640, 19.451], ["M9", 77.640, 62.651], ["M9", 77.640, 105.851], ["M9", 66.840, 19.451], ["M9", 66.840, 62.651], ["M9", 66.840, 105.851], ["M9", 56.040, 19.451], ["M9", 56.040, 62.651], ["M9", 56.040, 105.851], ["M9", 45.240, 19.451], ["M9", 45.240, 62.651], ["M9", 45.240, 105.851], ["M9", 34.440, 19.451], ["M9", 34.440, 62.651], ["M9", 34.440, 105.851], ["M9", 23.640, 19.451], ["M9", 23.640, 62.651], ["M9", 23.640, 105.851], ["M9", 12.840, 19.451], ["M9", 12.840, 62.651], ["M9", 12.840, 105.851], ["M9", 2.040, 19.451], ["M9", 2.040, 62.651], ["M9", 2.040, 105.851]]
sources.VSS = [["M9", 199.040, 19.451], ["M9", 199.040, 62.651], ["M9", 188.240, 19.451], ["M9", 188.240, 62.651], ["M9", 177.440, 19.451], ["M9", 177.440, 62.651], ["M9", 166.640, 19.451], ["M9", 166.640, 62.651], ["M9", 155.840, 19.451], ["M9", 155.840, 62.651], ["M9", 145.040, 19.451], ["M9", 145.040, 62.651], ["M9", 134.240, 19.451], ["M9", 134.240, 62.651], ["M9", 123.440, 19.451], ["M9", 123.440, 62.651], ["M9", 112.640, 19.451], ["M9", 112.640, 62.651], ["M9", 101.840, 19.451], ["M9", 101.840, 62.651], ["M9", 91.040, 19.451], ["M9", 91.040, 62.651], ["M9", 91.040, 105.851], ["M9", 80.240, 19.451], ["M9", 80.240, 62.651], ["M9", 80.240, 105.851], ["M9", 69.440, 19.451], ["M9", 69.440, 62.651], ["M9", 69.440, 105.851], ["M9", 58.640, 19.451], ["M9", 58.640, 62.651], ["M9", 58.640, 105.851], ["M9", 47.840, 19.451], ["M9", 47.840, 62.651], ["M9", 47.840, 105.851], ["M9", 37.040, 19.451], ["M9", 37.040, 62.651], ["M9", 37.040, 105.851], ["M9", 26.240, 19.451], ["M9", 26.240, 62.651], ["M9", 26.240, 105.851], ["M9", 15.440, 19.451], ["M9", 15.440, 62.651], ["M9", 15.440, 105.851], ["M9", 4.640, 19.451], ["M9", 4.640, 62.651], ["M9", 4.640, 105.851]]
