# written by scripts/feed_points.py from build/pnr/7_eco.def; do not edit
[power]
sources.VDD = [["M9", 199.940, 31.761], ["M9", 178.340, 31.761], ["M9", 156.740, 31.761], ["M9", 135.140, 31.761], ["M9", 113.540, 31.761], ["M9", 91.940, 42.390], ["M9", 91.940, 85.590], ["M9", 70.340, 42.390], ["M9", 70.340, 85.590], ["M9", 48.740, 42.390], ["M9", 48.740, 85.590], ["M9", 27.140, 42.390], ["M9", 27.140, 85.590], ["M9", 5.540, 42.390], ["M9", 5.540, 85.590]]
sources.VSS = [["M9", 202.540, 31.761], ["M9", 180.940, 31.761], ["M9", 159.340, 31.761], ["M9", 137.740, 31.761], ["M9", 116.140, 31.761], ["M9", 94.540, 42.390], ["M9", 94.540, 85.590], ["M9", 72.940, 42.390], ["M9", 72.940, 85.590], ["M9", 51.340, 42.390], ["M9", 51.340, 85.590], ["M9", 29.740, 42.390], ["M9", 29.740, 85.590], ["M9", 8.140, 42.390], ["M9", 8.140, 85.590]]
