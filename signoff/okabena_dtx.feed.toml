# written by scripts/feed_points.py from build/pnr/6_final.def; do not edit
[power]
sources.VDD = [["M9", 199.940, 31.625], ["M9", 178.340, 31.625], ["M9", 156.740, 31.625], ["M9", 135.140, 31.625], ["M9", 113.540, 31.625], ["M9", 91.940, 42.120], ["M9", 91.940, 85.320], ["M9", 70.340, 42.120], ["M9", 70.340, 85.320], ["M9", 48.740, 42.120], ["M9", 48.740, 85.320], ["M9", 27.140, 42.120], ["M9", 27.140, 85.320], ["M9", 5.540, 42.120], ["M9", 5.540, 85.320]]
sources.VSS = [["M9", 202.540, 31.625], ["M9", 180.940, 31.625], ["M9", 159.340, 31.625], ["M9", 137.740, 31.625], ["M9", 116.140, 31.625], ["M9", 94.540, 42.120], ["M9", 94.540, 85.320], ["M9", 72.940, 42.120], ["M9", 72.940, 85.320], ["M9", 51.340, 42.120], ["M9", 51.340, 85.320], ["M9", 29.740, 42.120], ["M9", 29.740, 85.320], ["M9", 8.140, 42.120], ["M9", 8.140, 85.320]]
