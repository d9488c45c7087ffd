include = "signoff/brenta_era_c64.limits.toml"
design = "designs/brenta_era_c64.json"

# the extracted layout's timing audit needs more than the default hour
patience = 3

# base is the flow's own layout, eco the layout of the post-route timing ECO
[vars]
layout = "eco"

[files]
synth = "build/brenta_era_c64/synth/brenta_era_c64.v"
def = "build/brenta_era_c64/flow/results/asap7/brenta_era_c64/$layout/6_final.def"
gds = "build/brenta_era_c64/flow/results/asap7/brenta_era_c64/$layout/6_final.gds"

# The ECO adds delay cells to the routed layout of the flow and reroutes their nets, and nothing else.
[frozen]
start = "build/brenta_era_c64/flow/results/asap7/brenta_era_c64/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]

# hold margin that the block keeps for flat timing at the top
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# IR drop at the typical corner, fed at both ends of every M7 strap; make power-sources lists the
# points from the final DEF and fails if they differ from these
[power]
corner = "TT"
sources.VDD = [
  ["M7", 3.652, 201.964],
  ["M7", 3.652, 0.272],
  ["M7", 6.404, 201.964],
  ["M7", 6.404, 0.272],
  ["M7", 9.156, 201.964],
  ["M7", 9.156, 0.272],
  ["M7", 11.908, 201.964],
  ["M7", 11.908, 0.272],
  ["M7", 14.660, 201.964],
  ["M7", 14.660, 0.272],
  ["M7", 17.412, 201.964],
  ["M7", 17.412, 0.272],
  ["M7", 20.164, 201.964],
  ["M7", 20.164, 0.272],
  ["M7", 22.916, 201.964],
  ["M7", 22.916, 0.272],
  ["M7", 25.668, 201.964],
  ["M7", 25.668, 0.272],
  ["M7", 28.420, 201.964],
  ["M7", 28.420, 0.272],
  ["M7", 31.172, 201.964],
  ["M7", 31.172, 0.272],
  ["M7", 33.924, 201.964],
  ["M7", 33.924, 0.272],
  ["M7", 36.676, 201.964],
  ["M7", 36.676, 0.272],
  ["M7", 39.428, 201.964],
  ["M7", 39.428, 0.272],
  ["M7", 42.695, 201.964],
  ["M7", 42.695, 0.272],
  ["M7", 44.295, 201.964],
  ["M7", 44.295, 0.272],
  ["M7", 45.895, 201.964],
  ["M7", 45.895, 0.272],
  ["M7", 47.495, 201.964],
  ["M7", 47.495, 0.272],
  ["M7", 49.095, 201.964],
  ["M7", 49.095, 0.272],
  ["M7", 50.695, 201.964],
  ["M7", 50.695, 0.272],
  ["M7", 52.295, 201.964],
  ["M7", 52.295, 0.272],
  ["M7", 53.895, 201.964],
  ["M7", 53.895, 0.272],
  ["M7", 55.495, 201.964],
  ["M7", 55.495, 0.272],
  ["M7", 57.095, 201.964],
  ["M7", 57.095, 0.272],
  ["M7", 58.695, 201.964],
  ["M7", 58.695, 0.272],
  ["M7", 60.295, 201.964],
  ["M7", 60.295, 0.272],
  ["M7", 61.895, 201.964],
  ["M7", 61.895, 0.272],
  ["M7", 63.495, 201.964],
  ["M7", 63.495, 0.272],
  ["M7", 65.095, 201.964],
  ["M7", 65.095, 0.272],
  ["M7", 66.695, 201.964],
  ["M7", 66.695, 0.272],
  ["M7", 68.295, 201.964],
  ["M7", 68.295, 0.272],
  ["M7", 69.895, 201.964],
  ["M7", 69.895, 0.272],
  ["M7", 71.495, 201.964],
  ["M7", 71.495, 0.272],
  ["M7", 73.095, 201.964],
  ["M7", 73.095, 0.272],
  ["M7", 74.695, 201.964],
  ["M7", 74.695, 0.272],
  ["M7", 76.295, 201.964],
  ["M7", 76.295, 0.272],
  ["M7", 77.895, 201.964],
  ["M7", 77.895, 0.272],
  ["M7", 79.495, 201.964],
  ["M7", 79.495, 0.272],
  ["M7", 81.095, 201.964],
  ["M7", 81.095, 0.272],
  ["M7", 82.695, 201.964],
  ["M7", 82.695, 0.272],
  ["M7", 84.295, 201.964],
  ["M7", 84.295, 0.272],
  ["M7", 85.895, 201.964],
  ["M7", 85.895, 0.272],
  ["M7", 87.495, 201.964],
  ["M7", 87.495, 0.272],
  ["M7", 89.095, 201.964],
  ["M7", 89.095, 0.272],
  ["M7", 90.695, 201.964],
  ["M7", 90.695, 0.272],
  ["M7", 92.295, 201.964],
  ["M7", 92.295, 0.272],
  ["M7", 93.895, 201.964],
  ["M7", 93.895, 0.272],
  ["M7", 95.495, 201.964],
  ["M7", 95.495, 0.272],
  ["M7", 97.095, 201.964],
  ["M7", 97.095, 0.272],
  ["M7", 98.695, 201.964],
  ["M7", 98.695, 0.272],
  ["M7", 100.295, 201.964],
  ["M7", 100.295, 0.272],
  ["M7", 101.895, 201.964],
  ["M7", 101.895, 0.272],
  ["M7", 103.495, 201.964],
  ["M7", 103.495, 0.272],
  ["M7", 105.095, 201.964],
  ["M7", 105.095, 0.272],
  ["M7", 106.695, 201.964],
  ["M7", 106.695, 0.272],
  ["M7", 108.295, 201.964],
  ["M7", 108.295, 0.272],
  ["M7", 109.895, 201.964],
  ["M7", 109.895, 0.272],
  ["M7", 111.495, 201.964],
  ["M7", 111.495, 0.272],
  ["M7", 113.095, 201.964],
  ["M7", 113.095, 0.272],
  ["M7", 114.695, 201.964],
  ["M7", 114.695, 0.272],
  ["M7", 116.295, 201.964],
  ["M7", 116.295, 0.272],
  ["M7", 117.895, 201.964],
  ["M7", 117.895, 0.272],
  ["M7", 119.495, 201.964],
  ["M7", 119.495, 0.272],
  ["M7", 121.095, 201.964],
  ["M7", 121.095, 0.272],
  ["M7", 122.695, 201.964],
  ["M7", 122.695, 0.272],
  ["M7", 124.295, 201.964],
  ["M7", 124.295, 0.272],
  ["M7", 125.895, 201.964],
  ["M7", 125.895, 0.272],
  ["M7", 127.495, 201.964],
  ["M7", 127.495, 0.272],
  ["M7", 129.095, 201.964],
  ["M7", 129.095, 0.272],
  ["M7", 130.695, 201.964],
  ["M7", 130.695, 0.272],
  ["M7", 132.295, 201.964],
  ["M7", 132.295, 0.272],
  ["M7", 133.895, 201.964],
  ["M7", 133.895, 0.272],
  ["M7", 135.495, 201.964],
  ["M7", 135.495, 0.272],
  ["M7", 137.095, 201.964],
  ["M7", 137.095, 0.272],
  ["M7", 138.695, 201.964],
  ["M7", 138.695, 0.272],
  ["M7", 140.295, 201.964],
  ["M7", 140.295, 0.272],
  ["M7", 141.895, 201.964],
  ["M7", 141.895, 0.272],
  ["M7", 143.495, 201.964],
  ["M7", 143.495, 0.272],
  ["M7", 145.095, 201.964],
  ["M7", 145.095, 0.272],
  ["M7", 146.695, 201.964],
  ["M7", 146.695, 0.272],
  ["M7", 148.295, 201.964],
  ["M7", 148.295, 0.272],
  ["M7", 149.895, 201.964],
  ["M7", 149.895, 0.272],
  ["M7", 151.495, 201.964],
  ["M7", 151.495, 0.272],
  ["M7", 153.095, 201.964],
  ["M7", 153.095, 0.272],
  ["M7", 154.695, 201.964],
  ["M7", 154.695, 0.272],
  ["M7", 156.295, 201.964],
  ["M7", 156.295, 0.272],
  ["M7", 157.895, 201.964],
  ["M7", 157.895, 0.272],
  ["M7", 159.495, 201.964],
  ["M7", 159.495, 0.272],
  ["M7", 161.095, 201.964],
  ["M7", 161.095, 0.272],
  ["M7", 162.695, 201.964],
  ["M7", 162.695, 0.272],
  ["M7", 164.295, 201.964],
  ["M7", 164.295, 0.272],
  ["M7", 165.895, 201.964],
  ["M7", 165.895, 0.272],
  ["M7", 167.495, 201.964],
  ["M7", 167.495, 0.272],
  ["M7", 169.095, 201.964],
  ["M7", 169.095, 0.272],
  ["M7", 170.695, 201.964],
  ["M7", 170.695, 0.272],
  ["M7", 172.295, 201.964],
  ["M7", 172.295, 0.272],
  ["M7", 173.895, 201.964],
  ["M7", 173.895, 0.272],
  ["M7", 175.495, 201.964],
  ["M7", 175.495, 0.272],
  ["M7", 177.095, 201.964],
  ["M7", 177.095, 0.272],
  ["M7", 178.695, 201.964],
  ["M7", 178.695, 0.272],
  ["M7", 180.295, 201.964],
  ["M7", 180.295, 0.272],
  ["M7", 181.895, 201.964],
  ["M7", 181.895, 0.272],
  ["M7", 183.495, 201.964],
  ["M7", 183.495, 0.272],
  ["M7", 185.095, 201.964],
  ["M7", 185.095, 0.272],
  ["M7", 186.695, 201.964],
  ["M7", 186.695, 0.272],
  ["M7", 188.295, 201.964],
  ["M7", 188.295, 0.272],
  ["M7", 189.895, 201.964],
  ["M7", 189.895, 0.272],
  ["M7", 191.495, 201.964],
  ["M7", 191.495, 0.272],
  ["M7", 193.095, 201.964],
  ["M7", 193.095, 0.272],
  ["M7", 194.695, 201.964],
  ["M7", 194.695, 0.272],
  ["M7", 196.295, 201.964],
  ["M7", 196.295, 0.272],
  ["M7", 197.895, 201.964],
  ["M7", 197.895, 0.272],
  ["M7", 199.495, 201.964],
  ["M7", 199.495, 0.272],
  ["M7", 201.095, 201.964],
  ["M7", 201.095, 0.272],
  ["M7", 202.695, 201.964],
  ["M7", 202.695, 0.272],
  ["M7", 204.295, 201.964],
  ["M7", 204.295, 0.272],
  ["M7", 205.895, 201.964],
  ["M7", 205.895, 0.272],
  ["M7", 207.495, 201.964],
  ["M7", 207.495, 0.272],
  ["M7", 209.095, 201.964],
  ["M7", 209.095, 0.272],
  ["M7", 210.695, 201.964],
  ["M7", 210.695, 0.272],
  ["M7", 212.295, 201.964],
  ["M7", 212.295, 0.272],
  ["M7", 213.895, 201.964],
  ["M7", 213.895, 0.272],
  ["M7", 215.495, 201.964],
  ["M7", 215.495, 0.272],
  ["M7", 217.095, 201.964],
  ["M7", 217.095, 0.272],
  ["M7", 218.695, 201.964],
  ["M7", 218.695, 0.272],
  ["M7", 220.295, 201.964],
  ["M7", 220.295, 0.272],
  ["M7", 221.895, 201.964],
  ["M7", 221.895, 0.272],
  ["M7", 223.495, 201.964],
  ["M7", 223.495, 0.272],
  ["M7", 225.095, 201.964],
  ["M7", 225.095, 0.272],
  ["M7", 226.695, 201.964],
  ["M7", 226.695, 0.272],
  ["M7", 228.295, 201.964],
  ["M7", 228.295, 0.272],
  ["M7", 229.895, 201.964],
  ["M7", 229.895, 0.272],
  ["M7", 231.495, 201.964],
  ["M7", 231.495, 0.272],
  ["M7", 233.095, 201.964],
  ["M7", 233.095, 0.272],
  ["M7", 234.695, 201.964],
  ["M7", 234.695, 0.272],
  ["M7", 236.295, 201.964],
  ["M7", 236.295, 0.272],
  ["M7", 237.895, 201.964],
  ["M7", 237.895, 0.272],
  ["M7", 239.495, 201.964],
  ["M7", 239.495, 0.272],
  ["M7", 241.095, 201.964],
  ["M7", 241.095, 0.272],
  ["M7", 242.695, 201.964],
  ["M7", 242.695, 0.272],
  ["M7", 244.295, 201.964],
  ["M7", 244.295, 0.272],
  ["M7", 245.895, 201.964],
  ["M7", 245.895, 0.272],
  ["M7", 247.495, 201.964],
  ["M7", 247.495, 0.272],
  ["M7", 249.095, 201.964],
  ["M7", 249.095, 0.272],
  ["M7", 250.695, 201.964],
  ["M7", 250.695, 0.272],
  ["M7", 253.809, 201.964],
  ["M7", 253.809, 0.272],
  ["M7", 256.561, 201.964],
  ["M7", 256.561, 0.272],
  ["M7", 259.313, 201.964],
  ["M7", 259.313, 0.272],
  ["M7", 262.065, 201.964],
  ["M7", 262.065, 0.272],
  ["M7", 264.817, 201.964],
  ["M7", 264.817, 0.272],
  ["M7", 267.569, 201.964],
  ["M7", 267.569, 0.272],
  ["M7", 270.321, 201.964],
  ["M7", 270.321, 0.272],
  ["M7", 273.073, 201.964],
  ["M7", 273.073, 0.272],
  ["M7", 275.825, 201.964],
  ["M7", 275.825, 0.272],
  ["M7", 278.577, 201.964],
  ["M7", 278.577, 0.272],
  ["M7", 281.329, 201.964],
  ["M7", 281.329, 0.272],
  ["M7", 284.081, 201.964],
  ["M7", 284.081, 0.272],
  ["M7", 286.833, 201.964],
  ["M7", 286.833, 0.272],
  ["M7", 289.585, 201.964],
  ["M7", 289.585, 0.272],
  ["M7", 292.337, 201.964],
  ["M7", 292.337, 0.272],
  ["M7", 295.089, 201.964],
  ["M7", 295.089, 0.272],
  ["M7", 297.841, 201.964],
  ["M7", 297.841, 0.272],
  ["M7", 300.593, 201.964],
  ["M7", 300.593, 0.272],
  ["M7", 303.345, 201.964],
  ["M7", 303.345, 0.272],
  ["M7", 306.097, 201.964],
  ["M7", 306.097, 0.272],
  ["M7", 308.849, 201.964],
  ["M7", 308.849, 0.272],
  ["M7", 311.601, 201.964],
  ["M7", 311.601, 0.272],
  ["M7", 314.353, 201.964],
  ["M7", 314.353, 0.272],
  ["M7", 317.105, 201.964],
  ["M7", 317.105, 0.272],
  ["M7", 319.857, 201.964],
  ["M7", 319.857, 0.272],
]
sources.VSS = [
  ["M7", 2.276, 201.964],
  ["M7", 2.276, 0.272],
  ["M7", 5.028, 201.964],
  ["M7", 5.028, 0.272],
  ["M7", 7.780, 201.964],
  ["M7", 7.780, 0.272],
  ["M7", 10.532, 201.964],
  ["M7", 10.532, 0.272],
  ["M7", 13.284, 201.964],
  ["M7", 13.284, 0.272],
  ["M7", 16.036, 201.964],
  ["M7", 16.036, 0.272],
  ["M7", 18.788, 201.964],
  ["M7", 18.788, 0.272],
  ["M7", 21.540, 201.964],
  ["M7", 21.540, 0.272],
  ["M7", 24.292, 201.964],
  ["M7", 24.292, 0.272],
  ["M7", 27.044, 201.964],
  ["M7", 27.044, 0.272],
  ["M7", 29.796, 201.964],
  ["M7", 29.796, 0.272],
  ["M7", 32.548, 201.964],
  ["M7", 32.548, 0.272],
  ["M7", 35.300, 201.964],
  ["M7", 35.300, 0.272],
  ["M7", 38.052, 201.964],
  ["M7", 38.052, 0.272],
  ["M7", 41.895, 201.964],
  ["M7", 41.895, 0.272],
  ["M7", 43.495, 201.964],
  ["M7", 43.495, 0.272],
  ["M7", 45.095, 201.964],
  ["M7", 45.095, 0.272],
  ["M7", 46.695, 201.964],
  ["M7", 46.695, 0.272],
  ["M7", 48.295, 201.964],
  ["M7", 48.295, 0.272],
  ["M7", 49.895, 201.964],
  ["M7", 49.895, 0.272],
  ["M7", 51.495, 201.964],
  ["M7", 51.495, 0.272],
  ["M7", 53.095, 201.964],
  ["M7", 53.095, 0.272],
  ["M7", 54.695, 201.964],
  ["M7", 54.695, 0.272],
  ["M7", 56.295, 201.964],
  ["M7", 56.295, 0.272],
  ["M7", 57.895, 201.964],
  ["M7", 57.895, 0.272],
  ["M7", 59.495, 201.964],
  ["M7", 59.495, 0.272],
  ["M7", 61.095, 201.964],
  ["M7", 61.095, 0.272],
  ["M7", 62.695, 201.964],
  ["M7", 62.695, 0.272],
  ["M7", 64.295, 201.964],
  ["M7", 64.295, 0.272],
  ["M7", 65.895, 201.964],
  ["M7", 65.895, 0.272],
  ["M7", 67.495, 201.964],
  ["M7", 67.495, 0.272],
  ["M7", 69.095, 201.964],
  ["M7", 69.095, 0.272],
  ["M7", 70.695, 201.964],
  ["M7", 70.695, 0.272],
  ["M7", 72.295, 201.964],
  ["M7", 72.295, 0.272],
  ["M7", 73.895, 201.964],
  ["M7", 73.895, 0.272],
  ["M7", 75.495, 201.964],
  ["M7", 75.495, 0.272],
  ["M7", 77.095, 201.964],
  ["M7", 77.095, 0.272],
  ["M7", 78.695, 201.964],
  ["M7", 78.695, 0.272],
  ["M7", 80.295, 201.964],
  ["M7", 80.295, 0.272],
  ["M7", 81.895, 201.964],
  ["M7", 81.895, 0.272],
  ["M7", 83.495, 201.964],
  ["M7", 83.495, 0.272],
  ["M7", 85.095, 201.964],
  ["M7", 85.095, 0.272],
  ["M7", 86.695, 201.964],
  ["M7", 86.695, 0.272],
  ["M7", 88.295, 201.964],
  ["M7", 88.295, 0.272],
  ["M7", 89.895, 201.964],
  ["M7", 89.895, 0.272],
  ["M7", 91.495, 201.964],
  ["M7", 91.495, 0.272],
  ["M7", 93.095, 201.964],
  ["M7", 93.095, 0.272],
  ["M7", 94.695, 201.964],
  ["M7", 94.695, 0.272],
  ["M7", 96.295, 201.964],
  ["M7", 96.295, 0.272],
  ["M7", 97.895, 201.964],
  ["M7", 97.895, 0.272],
  ["M7", 99.495, 201.964],
  ["M7", 99.495, 0.272],
  ["M7", 101.095, 201.964],
  ["M7", 101.095, 0.272],
  ["M7", 102.695, 201.964],
  ["M7", 102.695, 0.272],
  ["M7", 104.295, 201.964],
  ["M7", 104.295, 0.272],
  ["M7", 105.895, 201.964],
  ["M7", 105.895, 0.272],
  ["M7", 107.495, 201.964],
  ["M7", 107.495, 0.272],
  ["M7", 109.095, 201.964],
  ["M7", 109.095, 0.272],
  ["M7", 110.695, 201.964],
  ["M7", 110.695, 0.272],
  ["M7", 112.295, 201.964],
  ["M7", 112.295, 0.272],
  ["M7", 113.895, 201.964],
  ["M7", 113.895, 0.272],
  ["M7", 115.495, 201.964],
  ["M7", 115.495, 0.272],
  ["M7", 117.095, 201.964],
  ["M7", 117.095, 0.272],
  ["M7", 118.695, 201.964],
  ["M7", 118.695, 0.272],
  ["M7", 120.295, 201.964],
  ["M7", 120.295, 0.272],
  ["M7", 121.895, 201.964],
  ["M7", 121.895, 0.272],
  ["M7", 123.495, 201.964],
  ["M7", 123.495, 0.272],
  ["M7", 125.095, 201.964],
  ["M7", 125.095, 0.272],
  ["M7", 126.695, 201.964],
  ["M7", 126.695, 0.272],
  ["M7", 128.295, 201.964],
  ["M7", 128.295, 0.272],
  ["M7", 129.895, 201.964],
  ["M7", 129.895, 0.272],
  ["M7", 131.495, 201.964],
  ["M7", 131.495, 0.272],
  ["M7", 133.095, 201.964],
  ["M7", 133.095, 0.272],
  ["M7", 134.695, 201.964],
  ["M7", 134.695, 0.272],
  ["M7", 136.295, 201.964],
  ["M7", 136.295, 0.272],
  ["M7", 137.895, 201.964],
  ["M7", 137.895, 0.272],
  ["M7", 139.495, 201.964],
  ["M7", 139.495, 0.272],
  ["M7", 141.095, 201.964],
  ["M7", 141.095, 0.272],
  ["M7", 142.695, 201.964],
  ["M7", 142.695, 0.272],
  ["M7", 144.295, 201.964],
  ["M7", 144.295, 0.272],
  ["M7", 145.895, 201.964],
  ["M7", 145.895, 0.272],
  ["M7", 147.495, 201.964],
  ["M7", 147.495, 0.272],
  ["M7", 149.095, 201.964],
  ["M7", 149.095, 0.272],
  ["M7", 150.695, 201.964],
  ["M7", 150.695, 0.272],
  ["M7", 152.295, 201.964],
  ["M7", 152.295, 0.272],
  ["M7", 153.895, 201.964],
  ["M7", 153.895, 0.272],
  ["M7", 155.495, 201.964],
  ["M7", 155.495, 0.272],
  ["M7", 157.095, 201.964],
  ["M7", 157.095, 0.272],
  ["M7", 158.695, 201.964],
  ["M7", 158.695, 0.272],
  ["M7", 160.295, 201.964],
  ["M7", 160.295, 0.272],
  ["M7", 161.895, 201.964],
  ["M7", 161.895, 0.272],
  ["M7", 163.495, 201.964],
  ["M7", 163.495, 0.272],
  ["M7", 165.095, 201.964],
  ["M7", 165.095, 0.272],
  ["M7", 166.695, 201.964],
  ["M7", 166.695, 0.272],
  ["M7", 168.295, 201.964],
  ["M7", 168.295, 0.272],
  ["M7", 169.895, 201.964],
  ["M7", 169.895, 0.272],
  ["M7", 171.495, 201.964],
  ["M7", 171.495, 0.272],
  ["M7", 173.095, 201.964],
  ["M7", 173.095, 0.272],
  ["M7", 174.695, 201.964],
  ["M7", 174.695, 0.272],
  ["M7", 176.295, 201.964],
  ["M7", 176.295, 0.272],
  ["M7", 177.895, 201.964],
  ["M7", 177.895, 0.272],
  ["M7", 179.495, 201.964],
  ["M7", 179.495, 0.272],
  ["M7", 181.095, 201.964],
  ["M7", 181.095, 0.272],
  ["M7", 182.695, 201.964],
  ["M7", 182.695, 0.272],
  ["M7", 184.295, 201.964],
  ["M7", 184.295, 0.272],
  ["M7", 185.895, 201.964],
  ["M7", 185.895, 0.272],
  ["M7", 187.495, 201.964],
  ["M7", 187.495, 0.272],
  ["M7", 189.095, 201.964],
  ["M7", 189.095, 0.272],
  ["M7", 190.695, 201.964],
  ["M7", 190.695, 0.272],
  ["M7", 192.295, 201.964],
  ["M7", 192.295, 0.272],
  ["M7", 193.895, 201.964],
  ["M7", 193.895, 0.272],
  ["M7", 195.495, 201.964],
  ["M7", 195.495, 0.272],
  ["M7", 197.095, 201.964],
  ["M7", 197.095, 0.272],
  ["M7", 198.695, 201.964],
  ["M7", 198.695, 0.272],
  ["M7", 200.295, 201.964],
  ["M7", 200.295, 0.272],
  ["M7", 201.895, 201.964],
  ["M7", 201.895, 0.272],
  ["M7", 203.495, 201.964],
  ["M7", 203.495, 0.272],
  ["M7", 205.095, 201.964],
  ["M7", 205.095, 0.272],
  ["M7", 206.695, 201.964],
  ["M7", 206.695, 0.272],
  ["M7", 208.295, 201.964],
  ["M7", 208.295, 0.272],
  ["M7", 209.895, 201.964],
  ["M7", 209.895, 0.272],
  ["M7", 211.495, 201.964],
  ["M7", 211.495, 0.272],
  ["M7", 213.095, 201.964],
  ["M7", 213.095, 0.272],
  ["M7", 214.695, 201.964],
  ["M7", 214.695, 0.272],
  ["M7", 216.295, 201.964],
  ["M7", 216.295, 0.272],
  ["M7", 217.895, 201.964],
  ["M7", 217.895, 0.272],
  ["M7", 219.495, 201.964],
  ["M7", 219.495, 0.272],
  ["M7", 221.095, 201.964],
  ["M7", 221.095, 0.272],
  ["M7", 222.695, 201.964],
  ["M7", 222.695, 0.272],
  ["M7", 224.295, 201.964],
  ["M7", 224.295, 0.272],
  ["M7", 225.895, 201.964],
  ["M7", 225.895, 0.272],
  ["M7", 227.495, 201.964],
  ["M7", 227.495, 0.272],
  ["M7", 229.095, 201.964],
  ["M7", 229.095, 0.272],
  ["M7", 230.695, 201.964],
  ["M7", 230.695, 0.272],
  ["M7", 232.295, 201.964],
  ["M7", 232.295, 0.272],
  ["M7", 233.895, 201.964],
  ["M7", 233.895, 0.272],
  ["M7", 235.495, 201.964],
  ["M7", 235.495, 0.272],
  ["M7", 237.095, 201.964],
  ["M7", 237.095, 0.272],
  ["M7", 238.695, 201.964],
  ["M7", 238.695, 0.272],
  ["M7", 240.295, 201.964],
  ["M7", 240.295, 0.272],
  ["M7", 241.895, 201.964],
  ["M7", 241.895, 0.272],
  ["M7", 243.495, 201.964],
  ["M7", 243.495, 0.272],
  ["M7", 245.095, 201.964],
  ["M7", 245.095, 0.272],
  ["M7", 246.695, 201.964],
  ["M7", 246.695, 0.272],
  ["M7", 248.295, 201.964],
  ["M7", 248.295, 0.272],
  ["M7", 249.895, 201.964],
  ["M7", 249.895, 0.272],
  ["M7", 252.433, 201.964],
  ["M7", 252.433, 0.272],
  ["M7", 255.185, 201.964],
  ["M7", 255.185, 0.272],
  ["M7", 257.937, 201.964],
  ["M7", 257.937, 0.272],
  ["M7", 260.689, 201.964],
  ["M7", 260.689, 0.272],
  ["M7", 263.441, 201.964],
  ["M7", 263.441, 0.272],
  ["M7", 266.193, 201.964],
  ["M7", 266.193, 0.272],
  ["M7", 268.945, 201.964],
  ["M7", 268.945, 0.272],
  ["M7", 271.697, 201.964],
  ["M7", 271.697, 0.272],
  ["M7", 274.449, 201.964],
  ["M7", 274.449, 0.272],
  ["M7", 277.201, 201.964],
  ["M7", 277.201, 0.272],
  ["M7", 279.953, 201.964],
  ["M7", 279.953, 0.272],
  ["M7", 282.705, 201.964],
  ["M7", 282.705, 0.272],
  ["M7", 285.457, 201.964],
  ["M7", 285.457, 0.272],
  ["M7", 288.209, 201.964],
  ["M7", 288.209, 0.272],
  ["M7", 290.961, 201.964],
  ["M7", 290.961, 0.272],
  ["M7", 293.713, 201.964],
  ["M7", 293.713, 0.272],
  ["M7", 296.465, 201.964],
  ["M7", 296.465, 0.272],
  ["M7", 299.217, 201.964],
  ["M7", 299.217, 0.272],
  ["M7", 301.969, 201.964],
  ["M7", 301.969, 0.272],
  ["M7", 304.721, 201.964],
  ["M7", 304.721, 0.272],
  ["M7", 307.473, 201.964],
  ["M7", 307.473, 0.272],
  ["M7", 310.225, 201.964],
  ["M7", 310.225, 0.272],
  ["M7", 312.977, 201.964],
  ["M7", 312.977, 0.272],
  ["M7", 315.729, 201.964],
  ["M7", 315.729, 0.272],
  ["M7", 318.481, 201.964],
  ["M7", 318.481, 0.272],
]

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/brenta_era_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/brenta_era_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous reset inputs, each sampled by its domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_level", "u_regs.ack_level", "u_regs.core_busy"]
reason = "four-phase handshake levels and the core-busy flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
reason = "request held by the ring node until acknowledged, captured when the core sees the request level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.resp_rdata", "u_regs.resp_error"]
reason = "response held by the core until the request falls, captured when the ring node sees the acknowledge level"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
