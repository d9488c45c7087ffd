include = "signoff/brenta_era.limits.toml"
design = "design.json"

# the extracted layout's timing audit needs more than the default hour
patience = 3

# base is the flow's own layout (release 1.0), eco the layout of the post-route timing ECO (1.1)
[vars]
layout = "eco"

[files]
synth = "build/synth/brenta_era.v"
def = "build/flow/results/asap7/brenta_era/$layout/6_final.def"
gds = "build/flow/results/asap7/brenta_era/$layout/6_final.gds"

# The ECO adds delay cells to the routed layout of the flow and reroutes their nets, and nothing else.
[frozen]
start = "build/flow/results/asap7/brenta_era/base/6_final.def"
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
  ["M7", 3.704, 194.944],
  ["M7", 3.704, 0.272],
  ["M7", 6.456, 194.944],
  ["M7", 6.456, 0.272],
  ["M7", 9.208, 194.944],
  ["M7", 9.208, 0.272],
  ["M7", 11.960, 194.944],
  ["M7", 11.960, 0.272],
  ["M7", 14.712, 194.944],
  ["M7", 14.712, 0.272],
  ["M7", 17.464, 194.944],
  ["M7", 17.464, 0.272],
  ["M7", 20.216, 194.944],
  ["M7", 20.216, 0.272],
  ["M7", 22.968, 194.944],
  ["M7", 22.968, 0.272],
  ["M7", 25.720, 194.944],
  ["M7", 25.720, 0.272],
  ["M7", 28.472, 194.944],
  ["M7", 28.472, 0.272],
  ["M7", 31.224, 194.944],
  ["M7", 31.224, 0.272],
  ["M7", 33.976, 194.944],
  ["M7", 33.976, 0.272],
  ["M7", 37.295, 194.944],
  ["M7", 37.295, 0.272],
  ["M7", 38.895, 194.944],
  ["M7", 38.895, 0.272],
  ["M7", 40.495, 194.944],
  ["M7", 40.495, 0.272],
  ["M7", 42.095, 194.944],
  ["M7", 42.095, 0.272],
  ["M7", 43.695, 194.944],
  ["M7", 43.695, 0.272],
  ["M7", 45.295, 194.944],
  ["M7", 45.295, 0.272],
  ["M7", 46.895, 194.944],
  ["M7", 46.895, 0.272],
  ["M7", 48.495, 194.944],
  ["M7", 48.495, 0.272],
  ["M7", 50.095, 194.944],
  ["M7", 50.095, 0.272],
  ["M7", 51.695, 194.944],
  ["M7", 51.695, 0.272],
  ["M7", 53.295, 194.944],
  ["M7", 53.295, 0.272],
  ["M7", 54.895, 194.944],
  ["M7", 54.895, 0.272],
  ["M7", 56.495, 194.944],
  ["M7", 56.495, 0.272],
  ["M7", 58.095, 194.944],
  ["M7", 58.095, 0.272],
  ["M7", 59.695, 194.944],
  ["M7", 59.695, 0.272],
  ["M7", 61.295, 194.944],
  ["M7", 61.295, 0.272],
  ["M7", 62.895, 194.944],
  ["M7", 62.895, 0.272],
  ["M7", 64.495, 194.944],
  ["M7", 64.495, 0.272],
  ["M7", 66.095, 194.944],
  ["M7", 66.095, 0.272],
  ["M7", 67.695, 194.944],
  ["M7", 67.695, 0.272],
  ["M7", 69.295, 194.944],
  ["M7", 69.295, 0.272],
  ["M7", 70.895, 194.944],
  ["M7", 70.895, 0.272],
  ["M7", 72.495, 194.944],
  ["M7", 72.495, 0.272],
  ["M7", 74.095, 194.944],
  ["M7", 74.095, 0.272],
  ["M7", 75.695, 194.944],
  ["M7", 75.695, 0.272],
  ["M7", 77.295, 194.944],
  ["M7", 77.295, 0.272],
  ["M7", 78.895, 194.944],
  ["M7", 78.895, 0.272],
  ["M7", 80.495, 194.944],
  ["M7", 80.495, 0.272],
  ["M7", 82.095, 194.944],
  ["M7", 82.095, 0.272],
  ["M7", 83.695, 194.944],
  ["M7", 83.695, 0.272],
  ["M7", 85.295, 194.944],
  ["M7", 85.295, 0.272],
  ["M7", 86.895, 194.944],
  ["M7", 86.895, 0.272],
  ["M7", 88.495, 194.944],
  ["M7", 88.495, 0.272],
  ["M7", 90.095, 194.944],
  ["M7", 90.095, 0.272],
  ["M7", 91.695, 194.944],
  ["M7", 91.695, 0.272],
  ["M7", 93.295, 194.944],
  ["M7", 93.295, 0.272],
  ["M7", 94.895, 194.944],
  ["M7", 94.895, 0.272],
  ["M7", 96.495, 194.944],
  ["M7", 96.495, 0.272],
  ["M7", 98.095, 194.944],
  ["M7", 98.095, 0.272],
  ["M7", 99.695, 194.944],
  ["M7", 99.695, 0.272],
  ["M7", 101.295, 194.944],
  ["M7", 101.295, 0.272],
  ["M7", 102.895, 194.944],
  ["M7", 102.895, 0.272],
  ["M7", 104.495, 194.944],
  ["M7", 104.495, 0.272],
  ["M7", 106.095, 194.944],
  ["M7", 106.095, 0.272],
  ["M7", 107.695, 194.944],
  ["M7", 107.695, 0.272],
  ["M7", 109.295, 194.944],
  ["M7", 109.295, 0.272],
  ["M7", 110.895, 194.944],
  ["M7", 110.895, 0.272],
  ["M7", 112.495, 194.944],
  ["M7", 112.495, 0.272],
  ["M7", 114.095, 194.944],
  ["M7", 114.095, 0.272],
  ["M7", 115.695, 194.944],
  ["M7", 115.695, 0.272],
  ["M7", 117.295, 194.944],
  ["M7", 117.295, 0.272],
  ["M7", 118.895, 194.944],
  ["M7", 118.895, 0.272],
  ["M7", 120.495, 194.944],
  ["M7", 120.495, 0.272],
  ["M7", 122.095, 194.944],
  ["M7", 122.095, 0.272],
  ["M7", 123.695, 194.944],
  ["M7", 123.695, 0.272],
  ["M7", 125.295, 194.944],
  ["M7", 125.295, 0.272],
  ["M7", 126.895, 194.944],
  ["M7", 126.895, 0.272],
  ["M7", 128.495, 194.944],
  ["M7", 128.495, 0.272],
  ["M7", 130.095, 194.944],
  ["M7", 130.095, 0.272],
  ["M7", 131.695, 194.944],
  ["M7", 131.695, 0.272],
  ["M7", 133.295, 194.944],
  ["M7", 133.295, 0.272],
  ["M7", 134.895, 194.944],
  ["M7", 134.895, 0.272],
  ["M7", 136.495, 194.944],
  ["M7", 136.495, 0.272],
  ["M7", 138.095, 194.944],
  ["M7", 138.095, 0.272],
  ["M7", 139.695, 194.944],
  ["M7", 139.695, 0.272],
  ["M7", 141.295, 194.944],
  ["M7", 141.295, 0.272],
  ["M7", 142.895, 194.944],
  ["M7", 142.895, 0.272],
  ["M7", 144.495, 194.944],
  ["M7", 144.495, 0.272],
  ["M7", 146.095, 194.944],
  ["M7", 146.095, 0.272],
  ["M7", 147.695, 194.944],
  ["M7", 147.695, 0.272],
  ["M7", 149.295, 194.944],
  ["M7", 149.295, 0.272],
  ["M7", 150.895, 194.944],
  ["M7", 150.895, 0.272],
  ["M7", 152.495, 194.944],
  ["M7", 152.495, 0.272],
  ["M7", 154.095, 194.944],
  ["M7", 154.095, 0.272],
  ["M7", 155.695, 194.944],
  ["M7", 155.695, 0.272],
  ["M7", 157.295, 194.944],
  ["M7", 157.295, 0.272],
  ["M7", 158.895, 194.944],
  ["M7", 158.895, 0.272],
  ["M7", 160.495, 194.944],
  ["M7", 160.495, 0.272],
  ["M7", 162.095, 194.944],
  ["M7", 162.095, 0.272],
  ["M7", 163.695, 194.944],
  ["M7", 163.695, 0.272],
  ["M7", 165.295, 194.944],
  ["M7", 165.295, 0.272],
  ["M7", 166.895, 194.944],
  ["M7", 166.895, 0.272],
  ["M7", 168.495, 194.944],
  ["M7", 168.495, 0.272],
  ["M7", 170.095, 194.944],
  ["M7", 170.095, 0.272],
  ["M7", 171.695, 194.944],
  ["M7", 171.695, 0.272],
  ["M7", 173.295, 194.944],
  ["M7", 173.295, 0.272],
  ["M7", 174.895, 194.944],
  ["M7", 174.895, 0.272],
  ["M7", 176.495, 194.944],
  ["M7", 176.495, 0.272],
  ["M7", 178.095, 194.944],
  ["M7", 178.095, 0.272],
  ["M7", 179.695, 194.944],
  ["M7", 179.695, 0.272],
  ["M7", 181.295, 194.944],
  ["M7", 181.295, 0.272],
  ["M7", 182.895, 194.944],
  ["M7", 182.895, 0.272],
  ["M7", 184.495, 194.944],
  ["M7", 184.495, 0.272],
  ["M7", 186.095, 194.944],
  ["M7", 186.095, 0.272],
  ["M7", 187.695, 194.944],
  ["M7", 187.695, 0.272],
  ["M7", 189.295, 194.944],
  ["M7", 189.295, 0.272],
  ["M7", 190.895, 194.944],
  ["M7", 190.895, 0.272],
  ["M7", 192.495, 194.944],
  ["M7", 192.495, 0.272],
  ["M7", 194.095, 194.944],
  ["M7", 194.095, 0.272],
  ["M7", 195.695, 194.944],
  ["M7", 195.695, 0.272],
  ["M7", 197.295, 194.944],
  ["M7", 197.295, 0.272],
  ["M7", 198.895, 194.944],
  ["M7", 198.895, 0.272],
  ["M7", 200.495, 194.944],
  ["M7", 200.495, 0.272],
  ["M7", 202.095, 194.944],
  ["M7", 202.095, 0.272],
  ["M7", 203.695, 194.944],
  ["M7", 203.695, 0.272],
  ["M7", 205.295, 194.944],
  ["M7", 205.295, 0.272],
  ["M7", 206.895, 194.944],
  ["M7", 206.895, 0.272],
  ["M7", 208.495, 194.944],
  ["M7", 208.495, 0.272],
  ["M7", 210.095, 194.944],
  ["M7", 210.095, 0.272],
  ["M7", 211.695, 194.944],
  ["M7", 211.695, 0.272],
  ["M7", 213.295, 194.944],
  ["M7", 213.295, 0.272],
  ["M7", 214.895, 194.944],
  ["M7", 214.895, 0.272],
  ["M7", 216.495, 194.944],
  ["M7", 216.495, 0.272],
  ["M7", 218.095, 194.944],
  ["M7", 218.095, 0.272],
  ["M7", 219.695, 194.944],
  ["M7", 219.695, 0.272],
  ["M7", 221.295, 194.944],
  ["M7", 221.295, 0.272],
  ["M7", 222.895, 194.944],
  ["M7", 222.895, 0.272],
  ["M7", 224.495, 194.944],
  ["M7", 224.495, 0.272],
  ["M7", 226.095, 194.944],
  ["M7", 226.095, 0.272],
  ["M7", 227.695, 194.944],
  ["M7", 227.695, 0.272],
  ["M7", 229.295, 194.944],
  ["M7", 229.295, 0.272],
  ["M7", 230.895, 194.944],
  ["M7", 230.895, 0.272],
  ["M7", 232.495, 194.944],
  ["M7", 232.495, 0.272],
  ["M7", 234.095, 194.944],
  ["M7", 234.095, 0.272],
  ["M7", 235.695, 194.944],
  ["M7", 235.695, 0.272],
  ["M7", 237.295, 194.944],
  ["M7", 237.295, 0.272],
  ["M7", 238.895, 194.944],
  ["M7", 238.895, 0.272],
  ["M7", 240.495, 194.944],
  ["M7", 240.495, 0.272],
  ["M7", 242.095, 194.944],
  ["M7", 242.095, 0.272],
  ["M7", 243.695, 194.944],
  ["M7", 243.695, 0.272],
  ["M7", 245.295, 194.944],
  ["M7", 245.295, 0.272],
  ["M7", 248.461, 194.944],
  ["M7", 248.461, 0.272],
  ["M7", 251.213, 194.944],
  ["M7", 251.213, 0.272],
  ["M7", 253.965, 194.944],
  ["M7", 253.965, 0.272],
  ["M7", 256.717, 194.944],
  ["M7", 256.717, 0.272],
  ["M7", 259.469, 194.944],
  ["M7", 259.469, 0.272],
  ["M7", 262.221, 194.944],
  ["M7", 262.221, 0.272],
  ["M7", 264.973, 194.944],
  ["M7", 264.973, 0.272],
  ["M7", 267.725, 194.944],
  ["M7", 267.725, 0.272],
  ["M7", 270.477, 194.944],
  ["M7", 270.477, 0.272],
  ["M7", 273.229, 194.944],
  ["M7", 273.229, 0.272],
  ["M7", 275.981, 194.944],
  ["M7", 275.981, 0.272],
  ["M7", 278.733, 194.944],
  ["M7", 278.733, 0.272],
  ["M7", 281.485, 194.944],
  ["M7", 281.485, 0.272],
  ["M7", 284.237, 194.944],
  ["M7", 284.237, 0.272],
  ["M7", 286.989, 194.944],
  ["M7", 286.989, 0.272],
  ["M7", 289.741, 194.944],
  ["M7", 289.741, 0.272],
  ["M7", 292.493, 194.944],
  ["M7", 292.493, 0.272],
  ["M7", 295.245, 194.944],
  ["M7", 295.245, 0.272],
  ["M7", 297.997, 194.944],
  ["M7", 297.997, 0.272],
  ["M7", 300.749, 194.944],
  ["M7", 300.749, 0.272],
  ["M7", 303.501, 194.944],
  ["M7", 303.501, 0.272],
  ["M7", 306.253, 194.944],
  ["M7", 306.253, 0.272],
  ["M7", 309.005, 194.944],
  ["M7", 309.005, 0.272],
]
sources.VSS = [
  ["M7", 2.328, 194.944],
  ["M7", 2.328, 0.272],
  ["M7", 5.080, 194.944],
  ["M7", 5.080, 0.272],
  ["M7", 7.832, 194.944],
  ["M7", 7.832, 0.272],
  ["M7", 10.584, 194.944],
  ["M7", 10.584, 0.272],
  ["M7", 13.336, 194.944],
  ["M7", 13.336, 0.272],
  ["M7", 16.088, 194.944],
  ["M7", 16.088, 0.272],
  ["M7", 18.840, 194.944],
  ["M7", 18.840, 0.272],
  ["M7", 21.592, 194.944],
  ["M7", 21.592, 0.272],
  ["M7", 24.344, 194.944],
  ["M7", 24.344, 0.272],
  ["M7", 27.096, 194.944],
  ["M7", 27.096, 0.272],
  ["M7", 29.848, 194.944],
  ["M7", 29.848, 0.272],
  ["M7", 32.600, 194.944],
  ["M7", 32.600, 0.272],
  ["M7", 36.495, 194.944],
  ["M7", 36.495, 0.272],
  ["M7", 38.095, 194.944],
  ["M7", 38.095, 0.272],
  ["M7", 39.695, 194.944],
  ["M7", 39.695, 0.272],
  ["M7", 41.295, 194.944],
  ["M7", 41.295, 0.272],
  ["M7", 42.895, 194.944],
  ["M7", 42.895, 0.272],
  ["M7", 44.495, 194.944],
  ["M7", 44.495, 0.272],
  ["M7", 46.095, 194.944],
  ["M7", 46.095, 0.272],
  ["M7", 47.695, 194.944],
  ["M7", 47.695, 0.272],
  ["M7", 49.295, 194.944],
  ["M7", 49.295, 0.272],
  ["M7", 50.895, 194.944],
  ["M7", 50.895, 0.272],
  ["M7", 52.495, 194.944],
  ["M7", 52.495, 0.272],
  ["M7", 54.095, 194.944],
  ["M7", 54.095, 0.272],
  ["M7", 55.695, 194.944],
  ["M7", 55.695, 0.272],
  ["M7", 57.295, 194.944],
  ["M7", 57.295, 0.272],
  ["M7", 58.895, 194.944],
  ["M7", 58.895, 0.272],
  ["M7", 60.495, 194.944],
  ["M7", 60.495, 0.272],
  ["M7", 62.095, 194.944],
  ["M7", 62.095, 0.272],
  ["M7", 63.695, 194.944],
  ["M7", 63.695, 0.272],
  ["M7", 65.295, 194.944],
  ["M7", 65.295, 0.272],
  ["M7", 66.895, 194.944],
  ["M7", 66.895, 0.272],
  ["M7", 68.495, 194.944],
  ["M7", 68.495, 0.272],
  ["M7", 70.095, 194.944],
  ["M7", 70.095, 0.272],
  ["M7", 71.695, 194.944],
  ["M7", 71.695, 0.272],
  ["M7", 73.295, 194.944],
  ["M7", 73.295, 0.272],
  ["M7", 74.895, 194.944],
  ["M7", 74.895, 0.272],
  ["M7", 76.495, 194.944],
  ["M7", 76.495, 0.272],
  ["M7", 78.095, 194.944],
  ["M7", 78.095, 0.272],
  ["M7", 79.695, 194.944],
  ["M7", 79.695, 0.272],
  ["M7", 81.295, 194.944],
  ["M7", 81.295, 0.272],
  ["M7", 82.895, 194.944],
  ["M7", 82.895, 0.272],
  ["M7", 84.495, 194.944],
  ["M7", 84.495, 0.272],
  ["M7", 86.095, 194.944],
  ["M7", 86.095, 0.272],
  ["M7", 87.695, 194.944],
  ["M7", 87.695, 0.272],
  ["M7", 89.295, 194.944],
  ["M7", 89.295, 0.272],
  ["M7", 90.895, 194.944],
  ["M7", 90.895, 0.272],
  ["M7", 92.495, 194.944],
  ["M7", 92.495, 0.272],
  ["M7", 94.095, 194.944],
  ["M7", 94.095, 0.272],
  ["M7", 95.695, 194.944],
  ["M7", 95.695, 0.272],
  ["M7", 97.295, 194.944],
  ["M7", 97.295, 0.272],
  ["M7", 98.895, 194.944],
  ["M7", 98.895, 0.272],
  ["M7", 100.495, 194.944],
  ["M7", 100.495, 0.272],
  ["M7", 102.095, 194.944],
  ["M7", 102.095, 0.272],
  ["M7", 103.695, 194.944],
  ["M7", 103.695, 0.272],
  ["M7", 105.295, 194.944],
  ["M7", 105.295, 0.272],
  ["M7", 106.895, 194.944],
  ["M7", 106.895, 0.272],
  ["M7", 108.495, 194.944],
  ["M7", 108.495, 0.272],
  ["M7", 110.095, 194.944],
  ["M7", 110.095, 0.272],
  ["M7", 111.695, 194.944],
  ["M7", 111.695, 0.272],
  ["M7", 113.295, 194.944],
  ["M7", 113.295, 0.272],
  ["M7", 114.895, 194.944],
  ["M7", 114.895, 0.272],
  ["M7", 116.495, 194.944],
  ["M7", 116.495, 0.272],
  ["M7", 118.095, 194.944],
  ["M7", 118.095, 0.272],
  ["M7", 119.695, 194.944],
  ["M7", 119.695, 0.272],
  ["M7", 121.295, 194.944],
  ["M7", 121.295, 0.272],
  ["M7", 122.895, 194.944],
  ["M7", 122.895, 0.272],
  ["M7", 124.495, 194.944],
  ["M7", 124.495, 0.272],
  ["M7", 126.095, 194.944],
  ["M7", 126.095, 0.272],
  ["M7", 127.695, 194.944],
  ["M7", 127.695, 0.272],
  ["M7", 129.295, 194.944],
  ["M7", 129.295, 0.272],
  ["M7", 130.895, 194.944],
  ["M7", 130.895, 0.272],
  ["M7", 132.495, 194.944],
  ["M7", 132.495, 0.272],
  ["M7", 134.095, 194.944],
  ["M7", 134.095, 0.272],
  ["M7", 135.695, 194.944],
  ["M7", 135.695, 0.272],
  ["M7", 137.295, 194.944],
  ["M7", 137.295, 0.272],
  ["M7", 138.895, 194.944],
  ["M7", 138.895, 0.272],
  ["M7", 140.495, 194.944],
  ["M7", 140.495, 0.272],
  ["M7", 142.095, 194.944],
  ["M7", 142.095, 0.272],
  ["M7", 143.695, 194.944],
  ["M7", 143.695, 0.272],
  ["M7", 145.295, 194.944],
  ["M7", 145.295, 0.272],
  ["M7", 146.895, 194.944],
  ["M7", 146.895, 0.272],
  ["M7", 148.495, 194.944],
  ["M7", 148.495, 0.272],
  ["M7", 150.095, 194.944],
  ["M7", 150.095, 0.272],
  ["M7", 151.695, 194.944],
  ["M7", 151.695, 0.272],
  ["M7", 153.295, 194.944],
  ["M7", 153.295, 0.272],
  ["M7", 154.895, 194.944],
  ["M7", 154.895, 0.272],
  ["M7", 156.495, 194.944],
  ["M7", 156.495, 0.272],
  ["M7", 158.095, 194.944],
  ["M7", 158.095, 0.272],
  ["M7", 159.695, 194.944],
  ["M7", 159.695, 0.272],
  ["M7", 161.295, 194.944],
  ["M7", 161.295, 0.272],
  ["M7", 162.895, 194.944],
  ["M7", 162.895, 0.272],
  ["M7", 164.495, 194.944],
  ["M7", 164.495, 0.272],
  ["M7", 166.095, 194.944],
  ["M7", 166.095, 0.272],
  ["M7", 167.695, 194.944],
  ["M7", 167.695, 0.272],
  ["M7", 169.295, 194.944],
  ["M7", 169.295, 0.272],
  ["M7", 170.895, 194.944],
  ["M7", 170.895, 0.272],
  ["M7", 172.495, 194.944],
  ["M7", 172.495, 0.272],
  ["M7", 174.095, 194.944],
  ["M7", 174.095, 0.272],
  ["M7", 175.695, 194.944],
  ["M7", 175.695, 0.272],
  ["M7", 177.295, 194.944],
  ["M7", 177.295, 0.272],
  ["M7", 178.895, 194.944],
  ["M7", 178.895, 0.272],
  ["M7", 180.495, 194.944],
  ["M7", 180.495, 0.272],
  ["M7", 182.095, 194.944],
  ["M7", 182.095, 0.272],
  ["M7", 183.695, 194.944],
  ["M7", 183.695, 0.272],
  ["M7", 185.295, 194.944],
  ["M7", 185.295, 0.272],
  ["M7", 186.895, 194.944],
  ["M7", 186.895, 0.272],
  ["M7", 188.495, 194.944],
  ["M7", 188.495, 0.272],
  ["M7", 190.095, 194.944],
  ["M7", 190.095, 0.272],
  ["M7", 191.695, 194.944],
  ["M7", 191.695, 0.272],
  ["M7", 193.295, 194.944],
  ["M7", 193.295, 0.272],
  ["M7", 194.895, 194.944],
  ["M7", 194.895, 0.272],
  ["M7", 196.495, 194.944],
  ["M7", 196.495, 0.272],
  ["M7", 198.095, 194.944],
  ["M7", 198.095, 0.272],
  ["M7", 199.695, 194.944],
  ["M7", 199.695, 0.272],
  ["M7", 201.295, 194.944],
  ["M7", 201.295, 0.272],
  ["M7", 202.895, 194.944],
  ["M7", 202.895, 0.272],
  ["M7", 204.495, 194.944],
  ["M7", 204.495, 0.272],
  ["M7", 206.095, 194.944],
  ["M7", 206.095, 0.272],
  ["M7", 207.695, 194.944],
  ["M7", 207.695, 0.272],
  ["M7", 209.295, 194.944],
  ["M7", 209.295, 0.272],
  ["M7", 210.895, 194.944],
  ["M7", 210.895, 0.272],
  ["M7", 212.495, 194.944],
  ["M7", 212.495, 0.272],
  ["M7", 214.095, 194.944],
  ["M7", 214.095, 0.272],
  ["M7", 215.695, 194.944],
  ["M7", 215.695, 0.272],
  ["M7", 217.295, 194.944],
  ["M7", 217.295, 0.272],
  ["M7", 218.895, 194.944],
  ["M7", 218.895, 0.272],
  ["M7", 220.495, 194.944],
  ["M7", 220.495, 0.272],
  ["M7", 222.095, 194.944],
  ["M7", 222.095, 0.272],
  ["M7", 223.695, 194.944],
  ["M7", 223.695, 0.272],
  ["M7", 225.295, 194.944],
  ["M7", 225.295, 0.272],
  ["M7", 226.895, 194.944],
  ["M7", 226.895, 0.272],
  ["M7", 228.495, 194.944],
  ["M7", 228.495, 0.272],
  ["M7", 230.095, 194.944],
  ["M7", 230.095, 0.272],
  ["M7", 231.695, 194.944],
  ["M7", 231.695, 0.272],
  ["M7", 233.295, 194.944],
  ["M7", 233.295, 0.272],
  ["M7", 234.895, 194.944],
  ["M7", 234.895, 0.272],
  ["M7", 236.495, 194.944],
  ["M7", 236.495, 0.272],
  ["M7", 238.095, 194.944],
  ["M7", 238.095, 0.272],
  ["M7", 239.695, 194.944],
  ["M7", 239.695, 0.272],
  ["M7", 241.295, 194.944],
  ["M7", 241.295, 0.272],
  ["M7", 242.895, 194.944],
  ["M7", 242.895, 0.272],
  ["M7", 244.495, 194.944],
  ["M7", 244.495, 0.272],
  ["M7", 247.085, 194.944],
  ["M7", 247.085, 0.272],
  ["M7", 249.837, 194.944],
  ["M7", 249.837, 0.272],
  ["M7", 252.589, 194.944],
  ["M7", 252.589, 0.272],
  ["M7", 255.341, 194.944],
  ["M7", 255.341, 0.272],
  ["M7", 258.093, 194.944],
  ["M7", 258.093, 0.272],
  ["M7", 260.845, 194.944],
  ["M7", 260.845, 0.272],
  ["M7", 263.597, 194.944],
  ["M7", 263.597, 0.272],
  ["M7", 266.349, 194.944],
  ["M7", 266.349, 0.272],
  ["M7", 269.101, 194.944],
  ["M7", 269.101, 0.272],
  ["M7", 271.853, 194.944],
  ["M7", 271.853, 0.272],
  ["M7", 274.605, 194.944],
  ["M7", 274.605, 0.272],
  ["M7", 277.357, 194.944],
  ["M7", 277.357, 0.272],
  ["M7", 280.109, 194.944],
  ["M7", 280.109, 0.272],
  ["M7", 282.861, 194.944],
  ["M7", 282.861, 0.272],
  ["M7", 285.613, 194.944],
  ["M7", 285.613, 0.272],
  ["M7", 288.365, 194.944],
  ["M7", 288.365, 0.272],
  ["M7", 291.117, 194.944],
  ["M7", 291.117, 0.272],
  ["M7", 293.869, 194.944],
  ["M7", 293.869, 0.272],
  ["M7", 296.621, 194.944],
  ["M7", 296.621, 0.272],
  ["M7", 299.373, 194.944],
  ["M7", 299.373, 0.272],
  ["M7", 302.125, 194.944],
  ["M7", 302.125, 0.272],
  ["M7", 304.877, 194.944],
  ["M7", 304.877, 0.272],
  ["M7", 307.629, 194.944],
  ["M7", 307.629, 0.272],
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

[[allow]]
what = "constant_output"
names = ["ing_afull[48]", "ing_afull[49]", "ing_afull[50]", "ing_afull[51]", "ing_afull[52]", "ing_afull[53]", "ing_afull[54]", "ing_afull[55]", "ing_afull[56]", "ing_afull[57]", "ing_afull[58]", "ing_afull[59]", "ing_afull[60]", "ing_afull[61]", "ing_afull[62]", "ing_afull[63]"]
reason = "channels 48 to 63 are not built at CHANNELS = 48, and the interface holds their almost-full bits high"
