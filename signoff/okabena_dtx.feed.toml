# written by scripts/feed_points.py from build/pnr/7_eco.def; do not edit
# rows 43.2 um apart from y = 19.451 um
[power]
sources.VDD = [["M9", 201.840, 19.451], ["M9", 201.840, 62.651], ["M9", 196.440, 19.451], ["M9", 196.440, 62.651], ["M9", 191.040, 19.451], ["M9", 191.040, 62.651], ["M9", 185.640, 19.451], ["M9", 185.640, 62.651], ["M9", 180.240, 19.451], ["M9", 180.240, 62.651], ["M9", 174.840, 19.451], ["M9", 174.840, 62.651], ["M9", 169.440, 19.451], ["M9", 169.440, 62.651], ["M9", 164.040, 19.451], ["M9", 164.040, 62.651], ["M9", 158.640, 19.451], ["M9", 158.640, 62.651], ["M9", 153.240, 19.451], ["M9", 153.240, 62.651], ["M9", 147.840, 19.451], ["M9", 147.840, 62.651], ["M9", 142.440, 19.451], ["M9", 142.440, 62.651], ["M9", 137.040, 19.451], ["M9", 137.040, 62.651], ["M9", 131.640, 19.451], ["M9", 131.640, 62.651], ["M9", 126.240, 19.451], ["M9", 126.240, 62.651], ["M9", 120.840, 19.451], ["M9", 120.840, 62.651], ["M9", 115.440, 19.451], ["M9", 115.440, 62.651], ["M9", 110.040, 19.451], ["M9", 110.040, 62.651], ["M9", 104.640, 19.451], ["M9", 104.640, 62.651], ["M9", 99.240, 19.451], ["M9", 99.240, 62.651], ["M9", 99.240, 105.851], ["M9", 93.840, 19.451], ["M9", 93.840, 62.651], ["M9", 93.840, 105.851], ["M9", 88.440, 19.451], ["M9", 88.440, 62.651], ["M9", 88.440, 105.851], ["M9", 83.040, 19.451], ["M9", 83.040, 62.651], ["M9", 83.040, 105.851], ["M9", 77.640, 19.451], ["M9", 77.640, 62.651], ["M9", 77.640, 105.851], ["M9", 72.240, 19.451], ["M9", 72.240, 62.651], ["M9", 72.240, 105.851], ["M9", 66.840, 19.451], ["M9", 66.840, 62.651], ["M9", 66.840, 105.851], ["M9", 61.440, 19.451], ["M9", 61.440, 62.651], ["M9", 61.440, 105.851], ["M9", 56.040, 19.451], ["M9", 56.040, 62.651], ["M9", 56.040, 105.851], ["M9", 50.640, 19.451], ["M9", 50.640, 62.651], ["M9", 50.640, 105.851], ["M9", 45.240, 19.451], ["M9", 45.240, 62.651], ["M9", 45.240, 105.851], ["M9", 39.840, 19.451], ["M9", 39.840, 62.651], ["M9", 39.840, 105.851], ["M9", 34.440, 19.451], ["M9", 34.440, 62.651], ["M9", 34.440, 105.851], ["M9", 29.040, 19.451], ["M9", 29.040, 62.651], ["M9", 29.040, 105.851], ["M9", 23.640, 19.451], ["M9", 23.640, 62.651], ["M9", 23.640, 105.851], ["M9", 18.240, 19.451], ["M9", 18.240, 62.651], ["M9", 18.240, 105.851], ["M9", 12.840, 19.451], ["M9", 12.840, 62.651], ["M9", 12.840, 105.851], ["M9", 7.440, 19.451], ["M9", 7.440, 62.651], ["M9", 7.440, 105.851], ["M9", 2.040, 19.451], ["M9", 2.040, 62.651], ["M9", 2.040, 105.851]]
sources.VSS = [["M9", 199.140, 19.451], ["M9", 199.140, 62.651], ["M9", 193.740, 19.451], ["M9", 193.740, 62.651], ["M9", 188.340, 19.451], ["M9", 188.340, 62.651], ["M9", 182.940, 19.451], ["M9", 182.940, 62.651], ["M9", 177.540, 19.451], ["M9", 177.540, 62.651], ["M9", 172.140, 19.451], ["M9", 172.140, 62.651], ["M9", 166.740, 19.451], ["M9", 166.740, 62.651], ["M9", 161.340, 19.451], ["M9", 161.340, 62.651], ["M9", 155.940, 19.451], ["M9", 155.940, 62.651], ["M9", 150.540, 19.451], ["M9", 150.540, 62.651], ["M9", 145.140, 19.451], ["M9", 145.140, 62.651], ["M9", 139.740, 19.451], ["M9", 139.740, 62.651], ["M9", 134.340, 19.451], ["M9", 134.340, 62.651], ["M9", 128.940, 19.451], ["M9", 128.940, 62.651], ["M9", 123.540, 19.451], ["M9", 123.540, 62.651], ["M9", 118.140, 19.451], ["M9", 118.140, 62.651], ["M9", 112.740, 19.451], ["M9", 112.740, 62.651], ["M9", 107.340, 19.451], ["M9", 107.340, 62.651], ["M9", 101.940, 19.451], ["M9", 101.940, 62.651], ["M9", 96.540, 19.451], ["M9", 96.540, 62.651], ["M9", 96.540, 105.851], ["M9", 91.140, 19.451], ["M9", 91.140, 62.651], ["M9", 91.140, 105.851], ["M9", 85.740, 19.451], ["M9", 85.740, 62.651], ["M9", 85.740, 105.851], ["M9", 80.340, 19.451], ["M9", 80.340, 62.651], ["M9", 80.340, 105.851], ["M9", 74.940, 19.451], ["M9", 74.940, 62.651], ["M9", 74.940, 105.851], ["M9", 69.540, 19.451], ["M9", 69.540, 62.651], ["M9", 69.540, 105.851], ["M9", 64.140, 19.451], ["M9", 64.140, 62.651], ["M9", 64.140, 105.851], ["M9", 58.740, 19.451], ["M9", 58.740, 62.651], ["M9", 58.740, 105.851], ["M9", 53.340, 19.451], ["M9", 53.340, 62.651], ["M9", 53.340, 105.851], ["M9", 47.940, 19.451], ["M9", 47.940, 62.651], ["M9", 47.940, 105.851], ["M9", 42.540, 19.451], ["M9", 42.540, 62.651], ["M9", 42.540, 105.851], ["M9", 37.140, 19.451], ["M9", 37.140, 62.651], ["M9", 37.140, 105.851], ["M9", 31.740, 19.451], ["M9", 31.740, 62.651], ["M9", 31.740, 105.851], ["M9", 26.340, 19.451], ["M9", 26.340, 62.651], ["M9", 26.340, 105.851], ["M9", 20.940, 19.451], ["M9", 20.940, 62.651], ["M9", 20.940, 105.851], ["M9", 15.540, 19.451], ["M9", 15.540, 62.651], ["M9", 15.540, 105.851], ["M9", 10.140, 19.451], ["M9", 10.140, 62.651], ["M9", 10.140, 105.851], ["M9", 4.740, 19.451], ["M9", 4.740, 62.651], ["M9", 4.740, 105.851]]
