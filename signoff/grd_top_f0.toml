include = "signoff/grd_top_f0.limits.toml"
name = "grd_top_f0"
design = "designs/grd_top_f0.json"
patience = 2

# The build folder may be moved with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/f0/grd_top/synth/netlist.v"
def = "$build/f0/grd_top/pnr/9_final.def"
gds = "$build/f0/grd_top/pnr/9_final.gds"

# SUPPLY
# The top is fed where a chip M8 grid at 24 um pitch would cross its M7 straps,
# as the floorplan's feed point script gives them. Each partition draws the power
# that its own F0 sign-off run reports for the workload, which signoff reads from that run.
[power]
sources.VDD = [
  ["M7", 0.900, 6.000], ["M7", 7.196, 6.000], ["M7", 14.196, 6.000], ["M7", 24.900, 6.000], ["M7", 31.196, 6.000], ["M7", 38.196, 6.000], ["M7", 48.900, 6.000], ["M7", 55.196, 6.000],
  ["M7", 62.196, 6.000], ["M7", 72.900, 6.000], ["M7", 79.196, 6.000], ["M7", 86.196, 6.000], ["M7", 96.900, 6.000], ["M7", 103.196, 6.000], ["M7", 110.196, 6.000], ["M7", 120.900, 6.000],
  ["M7", 127.196, 6.000], ["M7", 134.196, 6.000], ["M7", 144.900, 6.000], ["M7", 151.196, 6.000], ["M7", 158.196, 6.000], ["M7", 168.900, 6.000], ["M7", 175.196, 6.000], ["M7", 182.196, 6.000],
  ["M7", 192.900, 6.000], ["M7", 199.196, 6.000], ["M7", 206.196, 6.000], ["M7", 216.900, 6.000], ["M7", 223.196, 6.000], ["M7", 230.196, 6.000], ["M7", 240.900, 6.000], ["M7", 247.196, 6.000],
  ["M7", 254.196, 6.000], ["M7", 264.900, 6.000], ["M7", 271.196, 6.000], ["M7", 278.196, 6.000], ["M7", 288.900, 6.000], ["M7", 295.196, 6.000], ["M7", 302.196, 6.000], ["M7", 312.900, 6.000],
  ["M7", 319.196, 6.000], ["M7", 326.196, 6.000], ["M7", 336.900, 6.000], ["M7", 343.196, 6.000], ["M7", 350.196, 6.000], ["M7", 0.900, 30.000], ["M7", 3.900, 30.000], ["M7", 5.400, 30.000],
  ["M7", 7.196, 30.000], ["M7", 8.700, 30.000], ["M7", 10.200, 30.000], ["M7", 10.930, 30.000], ["M7", 12.400, 30.000], ["M7", 14.196, 30.000], ["M7", 24.900, 30.000], ["M7", 26.400, 30.000],
  ["M7", 27.900, 30.000], ["M7", 29.400, 30.000], ["M7", 31.196, 30.000], ["M7", 32.700, 30.000], ["M7", 34.200, 30.000], ["M7", 34.930, 30.000], ["M7", 36.400, 30.000], ["M7", 38.196, 30.000],
  ["M7", 48.900, 30.000], ["M7", 50.400, 30.000], ["M7", 51.900, 30.000], ["M7", 53.400, 30.000], ["M7", 55.196, 30.000], ["M7", 56.700, 30.000], ["M7", 58.200, 30.000], ["M7", 58.930, 30.000],
  ["M7", 60.400, 30.000], ["M7", 62.196, 30.000], ["M7", 72.900, 30.000], ["M7", 74.400, 30.000], ["M7", 75.900, 30.000], ["M7", 77.400, 30.000], ["M7", 79.196, 30.000], ["M7", 80.700, 30.000],
  ["M7", 86.196, 30.000], ["M7", 96.900, 30.000], ["M7", 98.400, 30.000], ["M7", 99.900, 30.000], ["M7", 101.400, 30.000], ["M7", 103.196, 30.000], ["M7", 104.700, 30.000], ["M7", 106.200, 30.000],
  ["M7", 106.930, 30.000], ["M7", 108.400, 30.000], ["M7", 110.196, 30.000], ["M7", 120.900, 30.000], ["M7", 122.400, 30.000], ["M7", 123.900, 30.000], ["M7", 125.400, 30.000], ["M7", 127.196, 30.000],
  ["M7", 128.700, 30.000], ["M7", 130.200, 30.000], ["M7", 130.930, 30.000], ["M7", 132.400, 30.000], ["M7", 134.196, 30.000], ["M7", 144.900, 30.000], ["M7", 146.400, 30.000], ["M7", 147.900, 30.000],
  ["M7", 149.400, 30.000], ["M7", 151.196, 30.000], ["M7", 154.200, 30.000], ["M7", 154.930, 30.000], ["M7", 156.400, 30.000], ["M7", 158.196, 30.000], ["M7", 168.900, 30.000], ["M7", 170.400, 30.000],
  ["M7", 171.900, 30.000], ["M7", 173.400, 30.000], ["M7", 175.196, 30.000], ["M7", 176.700, 30.000], ["M7", 178.200, 30.000], ["M7", 178.930, 30.000], ["M7", 180.400, 30.000], ["M7", 182.196, 30.000],
  ["M7", 192.900, 30.000], ["M7", 194.400, 30.000], ["M7", 195.900, 30.000], ["M7", 197.400, 30.000], ["M7", 199.196, 30.000], ["M7", 200.700, 30.000], ["M7", 202.200, 30.000], ["M7", 202.930, 30.000],
  ["M7", 204.400, 30.000], ["M7", 206.196, 30.000], ["M7", 216.900, 30.000], ["M7", 218.400, 30.000], ["M7", 223.196, 30.000], ["M7", 224.700, 30.000], ["M7", 226.200, 30.000], ["M7", 226.930, 30.000],
  ["M7", 228.400, 30.000], ["M7", 230.196, 30.000], ["M7", 240.900, 30.000], ["M7", 242.400, 30.000], ["M7", 243.900, 30.000], ["M7", 245.400, 30.000], ["M7", 247.196, 30.000], ["M7", 248.700, 30.000],
  ["M7", 250.200, 30.000], ["M7", 250.930, 30.000], ["M7", 252.400, 30.000], ["M7", 254.196, 30.000], ["M7", 264.900, 30.000], ["M7", 266.400, 30.000], ["M7", 267.900, 30.000], ["M7", 269.400, 30.000],
  ["M7", 271.196, 30.000], ["M7", 272.700, 30.000], ["M7", 274.200, 30.000], ["M7", 274.930, 30.000], ["M7", 276.400, 30.000], ["M7", 278.196, 30.000], ["M7", 288.900, 30.000], ["M7", 291.900, 30.000],
  ["M7", 293.400, 30.000], ["M7", 295.196, 30.000], ["M7", 296.700, 30.000], ["M7", 298.200, 30.000], ["M7", 298.930, 30.000], ["M7", 300.400, 30.000], ["M7", 302.196, 30.000], ["M7", 312.900, 30.000],
  ["M7", 314.400, 30.000], ["M7", 315.900, 30.000], ["M7", 317.400, 30.000], ["M7", 319.196, 30.000], ["M7", 320.700, 30.000], ["M7", 322.200, 30.000], ["M7", 322.930, 30.000], ["M7", 324.400, 30.000],
  ["M7", 326.196, 30.000], ["M7", 336.900, 30.000], ["M7", 338.400, 30.000], ["M7", 339.900, 30.000], ["M7", 341.400, 30.000], ["M7", 343.196, 30.000], ["M7", 344.700, 30.000], ["M7", 346.200, 30.000],
  ["M7", 346.930, 30.000], ["M7", 348.400, 30.000], ["M7", 350.196, 30.000], ["M7", 0.900, 54.000], ["M7", 3.900, 54.000], ["M7", 5.400, 54.000], ["M7", 7.196, 54.000], ["M7", 8.700, 54.000],
  ["M7", 10.200, 54.000], ["M7", 10.930, 54.000], ["M7", 12.400, 54.000], ["M7", 14.196, 54.000], ["M7", 24.900, 54.000], ["M7", 26.400, 54.000], ["M7", 27.900, 54.000], ["M7", 29.400, 54.000],
  ["M7", 31.196, 54.000], ["M7", 32.700, 54.000], ["M7", 34.200, 54.000], ["M7", 34.930, 54.000], ["M7", 36.400, 54.000], ["M7", 38.196, 54.000], ["M7", 48.900, 54.000], ["M7", 50.400, 54.000],
  ["M7", 51.900, 54.000], ["M7", 53.400, 54.000], ["M7", 55.196, 54.000], ["M7", 56.700, 54.000], ["M7", 58.200, 54.000], ["M7", 58.930, 54.000], ["M7", 60.400, 54.000], ["M7", 62.196, 54.000],
  ["M7", 72.900, 54.000], ["M7", 74.400, 54.000], ["M7", 75.900, 54.000], ["M7", 77.400, 54.000], ["M7", 79.196, 54.000], ["M7", 80.700, 54.000], ["M7", 86.196, 54.000], ["M7", 96.900, 54.000],
  ["M7", 98.400, 54.000], ["M7", 99.900, 54.000], ["M7", 101.400, 54.000], ["M7", 103.196, 54.000], ["M7", 104.700, 54.000], ["M7", 106.200, 54.000], ["M7", 106.930, 54.000], ["M7", 108.400, 54.000],
  ["M7", 110.196, 54.000], ["M7", 120.900, 54.000], ["M7", 122.400, 54.000], ["M7", 123.900, 54.000], ["M7", 125.400, 54.000], ["M7", 127.196, 54.000], ["M7", 128.700, 54.000], ["M7", 130.200, 54.000],
  ["M7", 130.930, 54.000], ["M7", 132.400, 54.000], ["M7", 134.196, 54.000], ["M7", 144.900, 54.000], ["M7", 146.400, 54.000], ["M7", 147.900, 54.000], ["M7", 149.400, 54.000], ["M7", 151.196, 54.000],
  ["M7", 154.200, 54.000], ["M7", 154.930, 54.000], ["M7", 156.400, 54.000], ["M7", 158.196, 54.000], ["M7", 168.900, 54.000], ["M7", 170.400, 54.000], ["M7", 171.900, 54.000], ["M7", 173.400, 54.000],
  ["M7", 175.196, 54.000], ["M7", 176.700, 54.000], ["M7", 178.200, 54.000], ["M7", 178.930, 54.000], ["M7", 180.400, 54.000], ["M7", 182.196, 54.000], ["M7", 192.900, 54.000], ["M7", 194.400, 54.000],
  ["M7", 195.900, 54.000], ["M7", 197.400, 54.000], ["M7", 199.196, 54.000], ["M7", 200.700, 54.000], ["M7", 202.200, 54.000], ["M7", 202.930, 54.000], ["M7", 204.400, 54.000], ["M7", 206.196, 54.000],
  ["M7", 216.900, 54.000], ["M7", 218.400, 54.000], ["M7", 223.196, 54.000], ["M7", 224.700, 54.000], ["M7", 226.200, 54.000], ["M7", 226.930, 54.000], ["M7", 228.400, 54.000], ["M7", 230.196, 54.000],
  ["M7", 240.900, 54.000], ["M7", 242.400, 54.000], ["M7", 243.900, 54.000], ["M7", 245.400, 54.000], ["M7", 247.196, 54.000], ["M7", 248.700, 54.000], ["M7", 250.200, 54.000], ["M7", 250.930, 54.000],
  ["M7", 252.400, 54.000], ["M7", 254.196, 54.000], ["M7", 264.900, 54.000], ["M7", 266.400, 54.000], ["M7", 267.900, 54.000], ["M7", 269.400, 54.000], ["M7", 271.196, 54.000], ["M7", 272.700, 54.000],
  ["M7", 274.200, 54.000], ["M7", 274.930, 54.000], ["M7", 276.400, 54.000], ["M7", 278.196, 54.000], ["M7", 288.900, 54.000], ["M7", 291.900, 54.000], ["M7", 293.400, 54.000], ["M7", 295.196, 54.000],
  ["M7", 296.700, 54.000], ["M7", 298.200, 54.000], ["M7", 298.930, 54.000], ["M7", 300.400, 54.000], ["M7", 302.196, 54.000], ["M7", 312.900, 54.000], ["M7", 314.400, 54.000], ["M7", 315.900, 54.000],
  ["M7", 317.400, 54.000], ["M7", 319.196, 54.000], ["M7", 320.700, 54.000], ["M7", 322.200, 54.000], ["M7", 322.930, 54.000], ["M7", 324.400, 54.000], ["M7", 326.196, 54.000], ["M7", 336.900, 54.000],
  ["M7", 338.400, 54.000], ["M7", 339.900, 54.000], ["M7", 341.400, 54.000], ["M7", 343.196, 54.000], ["M7", 344.700, 54.000], ["M7", 346.200, 54.000], ["M7", 346.930, 54.000], ["M7", 348.400, 54.000],
  ["M7", 350.196, 54.000], ["M7", 0.900, 78.000], ["M7", 3.900, 78.000], ["M7", 5.400, 78.000], ["M7", 7.196, 78.000], ["M7", 8.700, 78.000], ["M7", 10.200, 78.000], ["M7", 10.930, 78.000],
  ["M7", 12.400, 78.000], ["M7", 14.196, 78.000], ["M7", 24.900, 78.000], ["M7", 26.400, 78.000], ["M7", 27.900, 78.000], ["M7", 29.400, 78.000], ["M7", 31.196, 78.000], ["M7", 32.700, 78.000],
  ["M7", 34.200, 78.000], ["M7", 34.930, 78.000], ["M7", 36.400, 78.000], ["M7", 38.196, 78.000], ["M7", 48.900, 78.000], ["M7", 50.400, 78.000], ["M7", 51.900, 78.000], ["M7", 53.400, 78.000],
  ["M7", 55.196, 78.000], ["M7", 56.700, 78.000], ["M7", 58.200, 78.000], ["M7", 58.930, 78.000], ["M7", 60.400, 78.000], ["M7", 62.196, 78.000], ["M7", 72.900, 78.000], ["M7", 74.400, 78.000],
  ["M7", 75.900, 78.000], ["M7", 77.400, 78.000], ["M7", 79.196, 78.000], ["M7", 80.700, 78.000], ["M7", 86.196, 78.000], ["M7", 96.900, 78.000], ["M7", 98.400, 78.000], ["M7", 99.900, 78.000],
  ["M7", 101.400, 78.000], ["M7", 103.196, 78.000], ["M7", 104.700, 78.000], ["M7", 106.200, 78.000], ["M7", 106.930, 78.000], ["M7", 108.400, 78.000], ["M7", 110.196, 78.000], ["M7", 120.900, 78.000],
  ["M7", 122.400, 78.000], ["M7", 123.900, 78.000], ["M7", 125.400, 78.000], ["M7", 127.196, 78.000], ["M7", 128.700, 78.000], ["M7", 130.200, 78.000], ["M7", 130.930, 78.000], ["M7", 132.400, 78.000],
  ["M7", 134.196, 78.000], ["M7", 144.900, 78.000], ["M7", 146.400, 78.000], ["M7", 147.900, 78.000], ["M7", 149.400, 78.000], ["M7", 151.196, 78.000], ["M7", 154.200, 78.000], ["M7", 154.930, 78.000],
  ["M7", 156.400, 78.000], ["M7", 158.196, 78.000], ["M7", 168.900, 78.000], ["M7", 170.400, 78.000], ["M7", 171.900, 78.000], ["M7", 173.400, 78.000], ["M7", 175.196, 78.000], ["M7", 176.700, 78.000],
  ["M7", 178.200, 78.000], ["M7", 178.930, 78.000], ["M7", 180.400, 78.000], ["M7", 182.196, 78.000], ["M7", 192.900, 78.000], ["M7", 194.400, 78.000], ["M7", 195.900, 78.000], ["M7", 197.400, 78.000],
  ["M7", 199.196, 78.000], ["M7", 200.700, 78.000], ["M7", 202.200, 78.000], ["M7", 202.930, 78.000], ["M7", 204.400, 78.000], ["M7", 206.196, 78.000], ["M7", 216.900, 78.000], ["M7", 218.400, 78.000],
  ["M7", 223.196, 78.000], ["M7", 224.700, 78.000], ["M7", 226.200, 78.000], ["M7", 226.930, 78.000], ["M7", 228.400, 78.000], ["M7", 230.196, 78.000], ["M7", 240.900, 78.000], ["M7", 242.400, 78.000],
  ["M7", 243.900, 78.000], ["M7", 245.400, 78.000], ["M7", 247.196, 78.000], ["M7", 248.700, 78.000], ["M7", 250.200, 78.000], ["M7", 250.930, 78.000], ["M7", 252.400, 78.000], ["M7", 254.196, 78.000],
  ["M7", 264.900, 78.000], ["M7", 266.400, 78.000], ["M7", 267.900, 78.000], ["M7", 269.400, 78.000], ["M7", 271.196, 78.000], ["M7", 272.700, 78.000], ["M7", 274.200, 78.000], ["M7", 274.930, 78.000],
  ["M7", 276.400, 78.000], ["M7", 278.196, 78.000], ["M7", 288.900, 78.000], ["M7", 291.900, 78.000], ["M7", 293.400, 78.000], ["M7", 295.196, 78.000], ["M7", 296.700, 78.000], ["M7", 298.200, 78.000],
  ["M7", 298.930, 78.000], ["M7", 300.400, 78.000], ["M7", 302.196, 78.000], ["M7", 312.900, 78.000], ["M7", 314.400, 78.000], ["M7", 315.900, 78.000], ["M7", 317.400, 78.000], ["M7", 319.196, 78.000],
  ["M7", 320.700, 78.000], ["M7", 322.200, 78.000], ["M7", 322.930, 78.000], ["M7", 324.400, 78.000], ["M7", 326.196, 78.000], ["M7", 336.900, 78.000], ["M7", 338.400, 78.000], ["M7", 339.900, 78.000],
  ["M7", 341.400, 78.000], ["M7", 343.196, 78.000], ["M7", 344.700, 78.000], ["M7", 346.200, 78.000], ["M7", 346.930, 78.000], ["M7", 348.400, 78.000], ["M7", 350.196, 78.000], ["M7", 0.900, 102.000],
  ["M7", 3.900, 102.000], ["M7", 5.400, 102.000], ["M7", 7.196, 102.000], ["M7", 8.700, 102.000], ["M7", 10.200, 102.000], ["M7", 10.930, 102.000], ["M7", 12.400, 102.000], ["M7", 14.196, 102.000],
  ["M7", 24.900, 102.000], ["M7", 26.400, 102.000], ["M7", 27.900, 102.000], ["M7", 29.400, 102.000], ["M7", 31.196, 102.000], ["M7", 32.700, 102.000], ["M7", 34.200, 102.000], ["M7", 34.930, 102.000],
  ["M7", 36.400, 102.000], ["M7", 38.196, 102.000], ["M7", 48.900, 102.000], ["M7", 50.400, 102.000], ["M7", 51.900, 102.000], ["M7", 53.400, 102.000], ["M7", 55.196, 102.000], ["M7", 56.700, 102.000],
  ["M7", 58.200, 102.000], ["M7", 58.930, 102.000], ["M7", 60.400, 102.000], ["M7", 62.196, 102.000], ["M7", 72.900, 102.000], ["M7", 74.400, 102.000], ["M7", 75.900, 102.000], ["M7", 77.400, 102.000],
  ["M7", 79.196, 102.000], ["M7", 80.700, 102.000], ["M7", 86.196, 102.000], ["M7", 96.900, 102.000], ["M7", 98.400, 102.000], ["M7", 99.900, 102.000], ["M7", 101.400, 102.000], ["M7", 103.196, 102.000],
  ["M7", 104.700, 102.000], ["M7", 106.200, 102.000], ["M7", 106.930, 102.000], ["M7", 108.400, 102.000], ["M7", 110.196, 102.000], ["M7", 120.900, 102.000], ["M7", 122.400, 102.000], ["M7", 123.900, 102.000],
  ["M7", 125.400, 102.000], ["M7", 127.196, 102.000], ["M7", 128.700, 102.000], ["M7", 130.200, 102.000], ["M7", 130.930, 102.000], ["M7", 132.400, 102.000], ["M7", 134.196, 102.000], ["M7", 144.900, 102.000],
  ["M7", 146.400, 102.000], ["M7", 147.900, 102.000], ["M7", 149.400, 102.000], ["M7", 151.196, 102.000], ["M7", 154.200, 102.000], ["M7", 154.930, 102.000], ["M7", 156.400, 102.000], ["M7", 158.196, 102.000],
  ["M7", 168.900, 102.000], ["M7", 170.400, 102.000], ["M7", 171.900, 102.000], ["M7", 173.400, 102.000], ["M7", 175.196, 102.000], ["M7", 176.700, 102.000], ["M7", 178.200, 102.000], ["M7", 178.930, 102.000],
  ["M7", 180.400, 102.000], ["M7", 182.196, 102.000], ["M7", 192.900, 102.000], ["M7", 194.400, 102.000], ["M7", 195.900, 102.000], ["M7", 197.400, 102.000], ["M7", 199.196, 102.000], ["M7", 200.700, 102.000],
  ["M7", 202.200, 102.000], ["M7", 202.930, 102.000], ["M7", 204.400, 102.000], ["M7", 206.196, 102.000], ["M7", 216.900, 102.000], ["M7", 218.400, 102.000], ["M7", 223.196, 102.000], ["M7", 224.700, 102.000],
  ["M7", 226.200, 102.000], ["M7", 226.930, 102.000], ["M7", 228.400, 102.000], ["M7", 230.196, 102.000], ["M7", 240.900, 102.000], ["M7", 242.400, 102.000], ["M7", 243.900, 102.000], ["M7", 245.400, 102.000],
  ["M7", 247.196, 102.000], ["M7", 248.700, 102.000], ["M7", 250.200, 102.000], ["M7", 250.930, 102.000], ["M7", 252.400, 102.000], ["M7", 254.196, 102.000], ["M7", 264.900, 102.000], ["M7", 266.400, 102.000],
  ["M7", 267.900, 102.000], ["M7", 269.400, 102.000], ["M7", 271.196, 102.000], ["M7", 272.700, 102.000], ["M7", 274.200, 102.000], ["M7", 274.930, 102.000], ["M7", 276.400, 102.000], ["M7", 278.196, 102.000],
  ["M7", 288.900, 102.000], ["M7", 291.900, 102.000], ["M7", 293.400, 102.000], ["M7", 295.196, 102.000], ["M7", 296.700, 102.000], ["M7", 298.200, 102.000], ["M7", 298.930, 102.000], ["M7", 300.400, 102.000],
  ["M7", 302.196, 102.000], ["M7", 312.900, 102.000], ["M7", 314.400, 102.000], ["M7", 315.900, 102.000], ["M7", 317.400, 102.000], ["M7", 319.196, 102.000], ["M7", 320.700, 102.000], ["M7", 322.200, 102.000],
  ["M7", 322.930, 102.000], ["M7", 324.400, 102.000], ["M7", 326.196, 102.000], ["M7", 336.900, 102.000], ["M7", 338.400, 102.000], ["M7", 339.900, 102.000], ["M7", 341.400, 102.000], ["M7", 343.196, 102.000],
  ["M7", 344.700, 102.000], ["M7", 346.200, 102.000], ["M7", 346.930, 102.000], ["M7", 348.400, 102.000], ["M7", 350.196, 102.000],
]
sources.VSS = [
  ["M7", 1.650, 18.000], ["M7", 3.150, 18.000], ["M7", 4.652, 18.000], ["M7", 6.300, 18.000], ["M7", 7.950, 18.000], ["M7", 9.450, 18.000], ["M7", 11.652, 18.000], ["M7", 13.300, 18.000],
  ["M7", 14.950, 18.000], ["M7", 25.650, 18.000], ["M7", 27.150, 18.000], ["M7", 28.652, 18.000], ["M7", 30.300, 18.000], ["M7", 31.950, 18.000], ["M7", 33.450, 18.000], ["M7", 35.652, 18.000],
  ["M7", 37.300, 18.000], ["M7", 38.950, 18.000], ["M7", 49.650, 18.000], ["M7", 51.150, 18.000], ["M7", 52.652, 18.000], ["M7", 54.300, 18.000], ["M7", 55.950, 18.000], ["M7", 57.450, 18.000],
  ["M7", 59.652, 18.000], ["M7", 61.300, 18.000], ["M7", 62.950, 18.000], ["M7", 73.650, 18.000], ["M7", 75.150, 18.000], ["M7", 76.652, 18.000], ["M7", 78.300, 18.000], ["M7", 79.950, 18.000],
  ["M7", 81.450, 18.000], ["M7", 83.652, 18.000], ["M7", 85.300, 18.000], ["M7", 86.950, 18.000], ["M7", 97.650, 18.000], ["M7", 99.150, 18.000], ["M7", 100.652, 18.000], ["M7", 102.300, 18.000],
  ["M7", 103.950, 18.000], ["M7", 105.450, 18.000], ["M7", 107.652, 18.000], ["M7", 109.300, 18.000], ["M7", 110.950, 18.000], ["M7", 121.650, 18.000], ["M7", 123.150, 18.000], ["M7", 124.652, 18.000],
  ["M7", 126.300, 18.000], ["M7", 127.950, 18.000], ["M7", 129.450, 18.000], ["M7", 131.652, 18.000], ["M7", 133.300, 18.000], ["M7", 134.950, 18.000], ["M7", 145.650, 18.000], ["M7", 147.150, 18.000],
  ["M7", 148.652, 18.000], ["M7", 150.300, 18.000], ["M7", 153.450, 18.000], ["M7", 155.652, 18.000], ["M7", 157.300, 18.000], ["M7", 158.950, 18.000], ["M7", 169.650, 18.000], ["M7", 171.150, 18.000],
  ["M7", 172.652, 18.000], ["M7", 174.300, 18.000], ["M7", 175.950, 18.000], ["M7", 177.450, 18.000], ["M7", 179.652, 18.000], ["M7", 181.300, 18.000], ["M7", 182.950, 18.000], ["M7", 193.650, 18.000],
  ["M7", 195.150, 18.000], ["M7", 196.652, 18.000], ["M7", 198.300, 18.000], ["M7", 199.950, 18.000], ["M7", 201.450, 18.000], ["M7", 203.652, 18.000], ["M7", 205.300, 18.000], ["M7", 206.950, 18.000],
  ["M7", 217.650, 18.000], ["M7", 219.150, 18.000], ["M7", 220.652, 18.000], ["M7", 222.300, 18.000], ["M7", 223.950, 18.000], ["M7", 225.450, 18.000], ["M7", 227.652, 18.000], ["M7", 229.300, 18.000],
  ["M7", 230.950, 18.000], ["M7", 241.650, 18.000], ["M7", 243.150, 18.000], ["M7", 244.652, 18.000], ["M7", 246.300, 18.000], ["M7", 247.950, 18.000], ["M7", 249.450, 18.000], ["M7", 251.652, 18.000],
  ["M7", 253.300, 18.000], ["M7", 254.950, 18.000], ["M7", 265.650, 18.000], ["M7", 267.150, 18.000], ["M7", 268.652, 18.000], ["M7", 270.300, 18.000], ["M7", 271.950, 18.000], ["M7", 273.450, 18.000],
  ["M7", 275.652, 18.000], ["M7", 277.300, 18.000], ["M7", 278.950, 18.000], ["M7", 289.650, 18.000], ["M7", 291.150, 18.000], ["M7", 292.652, 18.000], ["M7", 294.300, 18.000], ["M7", 295.950, 18.000],
  ["M7", 297.450, 18.000], ["M7", 299.652, 18.000], ["M7", 301.300, 18.000], ["M7", 302.950, 18.000], ["M7", 313.650, 18.000], ["M7", 315.150, 18.000], ["M7", 316.652, 18.000], ["M7", 318.300, 18.000],
  ["M7", 319.950, 18.000], ["M7", 321.450, 18.000], ["M7", 323.652, 18.000], ["M7", 325.300, 18.000], ["M7", 326.950, 18.000], ["M7", 337.650, 18.000], ["M7", 339.150, 18.000], ["M7", 340.652, 18.000],
  ["M7", 342.300, 18.000], ["M7", 343.950, 18.000], ["M7", 345.450, 18.000], ["M7", 347.652, 18.000], ["M7", 349.300, 18.000], ["M7", 350.950, 18.000], ["M7", 1.650, 42.000], ["M7", 3.150, 42.000],
  ["M7", 4.652, 42.000], ["M7", 6.300, 42.000], ["M7", 7.950, 42.000], ["M7", 9.450, 42.000], ["M7", 11.652, 42.000], ["M7", 13.300, 42.000], ["M7", 14.950, 42.000], ["M7", 25.650, 42.000],
  ["M7", 27.150, 42.000], ["M7", 28.652, 42.000], ["M7", 30.300, 42.000], ["M7", 31.950, 42.000], ["M7", 33.450, 42.000], ["M7", 35.652, 42.000], ["M7", 37.300, 42.000], ["M7", 38.950, 42.000],
  ["M7", 49.650, 42.000], ["M7", 51.150, 42.000], ["M7", 52.652, 42.000], ["M7", 54.300, 42.000], ["M7", 55.950, 42.000], ["M7", 57.450, 42.000], ["M7", 59.652, 42.000], ["M7", 61.300, 42.000],
  ["M7", 62.950, 42.000], ["M7", 73.650, 42.000], ["M7", 75.150, 42.000], ["M7", 76.652, 42.000], ["M7", 78.300, 42.000], ["M7", 79.950, 42.000], ["M7", 81.450, 42.000], ["M7", 83.652, 42.000],
  ["M7", 85.300, 42.000], ["M7", 86.950, 42.000], ["M7", 97.650, 42.000], ["M7", 99.150, 42.000], ["M7", 100.652, 42.000], ["M7", 102.300, 42.000], ["M7", 103.950, 42.000], ["M7", 105.450, 42.000],
  ["M7", 107.652, 42.000], ["M7", 109.300, 42.000], ["M7", 110.950, 42.000], ["M7", 121.650, 42.000], ["M7", 123.150, 42.000], ["M7", 124.652, 42.000], ["M7", 126.300, 42.000], ["M7", 127.950, 42.000],
  ["M7", 129.450, 42.000], ["M7", 131.652, 42.000], ["M7", 133.300, 42.000], ["M7", 134.950, 42.000], ["M7", 145.650, 42.000], ["M7", 147.150, 42.000], ["M7", 148.652, 42.000], ["M7", 150.300, 42.000],
  ["M7", 153.450, 42.000], ["M7", 155.652, 42.000], ["M7", 157.300, 42.000], ["M7", 158.950, 42.000], ["M7", 169.650, 42.000], ["M7", 171.150, 42.000], ["M7", 172.652, 42.000], ["M7", 174.300, 42.000],
  ["M7", 175.950, 42.000], ["M7", 177.450, 42.000], ["M7", 179.652, 42.000], ["M7", 181.300, 42.000], ["M7", 182.950, 42.000], ["M7", 193.650, 42.000], ["M7", 195.150, 42.000], ["M7", 196.652, 42.000],
  ["M7", 198.300, 42.000], ["M7", 199.950, 42.000], ["M7", 201.450, 42.000], ["M7", 203.652, 42.000], ["M7", 205.300, 42.000], ["M7", 206.950, 42.000], ["M7", 217.650, 42.000], ["M7", 219.150, 42.000],
  ["M7", 220.652, 42.000], ["M7", 222.300, 42.000], ["M7", 223.950, 42.000], ["M7", 225.450, 42.000], ["M7", 227.652, 42.000], ["M7", 229.300, 42.000], ["M7", 230.950, 42.000], ["M7", 241.650, 42.000],
  ["M7", 243.150, 42.000], ["M7", 244.652, 42.000], ["M7", 246.300, 42.000], ["M7", 247.950, 42.000], ["M7", 249.450, 42.000], ["M7", 251.652, 42.000], ["M7", 253.300, 42.000], ["M7", 254.950, 42.000],
  ["M7", 265.650, 42.000], ["M7", 267.150, 42.000], ["M7", 268.652, 42.000], ["M7", 270.300, 42.000], ["M7", 271.950, 42.000], ["M7", 273.450, 42.000], ["M7", 275.652, 42.000], ["M7", 277.300, 42.000],
  ["M7", 278.950, 42.000], ["M7", 289.650, 42.000], ["M7", 291.150, 42.000], ["M7", 292.652, 42.000], ["M7", 294.300, 42.000], ["M7", 295.950, 42.000], ["M7", 297.450, 42.000], ["M7", 299.652, 42.000],
  ["M7", 301.300, 42.000], ["M7", 302.950, 42.000], ["M7", 313.650, 42.000], ["M7", 315.150, 42.000], ["M7", 316.652, 42.000], ["M7", 318.300, 42.000], ["M7", 319.950, 42.000], ["M7", 321.450, 42.000],
  ["M7", 323.652, 42.000], ["M7", 325.300, 42.000], ["M7", 326.950, 42.000], ["M7", 337.650, 42.000], ["M7", 339.150, 42.000], ["M7", 340.652, 42.000], ["M7", 342.300, 42.000], ["M7", 343.950, 42.000],
  ["M7", 345.450, 42.000], ["M7", 347.652, 42.000], ["M7", 349.300, 42.000], ["M7", 350.950, 42.000], ["M7", 1.650, 66.000], ["M7", 3.150, 66.000], ["M7", 4.652, 66.000], ["M7", 6.300, 66.000],
  ["M7", 7.950, 66.000], ["M7", 9.450, 66.000], ["M7", 11.652, 66.000], ["M7", 13.300, 66.000], ["M7", 14.950, 66.000], ["M7", 25.650, 66.000], ["M7", 27.150, 66.000], ["M7", 28.652, 66.000],
  ["M7", 30.300, 66.000], ["M7", 31.950, 66.000], ["M7", 33.450, 66.000], ["M7", 35.652, 66.000], ["M7", 37.300, 66.000], ["M7", 38.950, 66.000], ["M7", 49.650, 66.000], ["M7", 51.150, 66.000],
  ["M7", 52.652, 66.000], ["M7", 54.300, 66.000], ["M7", 55.950, 66.000], ["M7", 57.450, 66.000], ["M7", 59.652, 66.000], ["M7", 61.300, 66.000], ["M7", 62.950, 66.000], ["M7", 73.650, 66.000],
  ["M7", 75.150, 66.000], ["M7", 76.652, 66.000], ["M7", 78.300, 66.000], ["M7", 79.950, 66.000], ["M7", 81.450, 66.000], ["M7", 83.652, 66.000], ["M7", 85.300, 66.000], ["M7", 86.950, 66.000],
  ["M7", 97.650, 66.000], ["M7", 99.150, 66.000], ["M7", 100.652, 66.000], ["M7", 102.300, 66.000], ["M7", 103.950, 66.000], ["M7", 105.450, 66.000], ["M7", 107.652, 66.000], ["M7", 109.300, 66.000],
  ["M7", 110.950, 66.000], ["M7", 121.650, 66.000], ["M7", 123.150, 66.000], ["M7", 124.652, 66.000], ["M7", 126.300, 66.000], ["M7", 127.950, 66.000], ["M7", 129.450, 66.000], ["M7", 131.652, 66.000],
  ["M7", 133.300, 66.000], ["M7", 134.950, 66.000], ["M7", 145.650, 66.000], ["M7", 147.150, 66.000], ["M7", 148.652, 66.000], ["M7", 150.300, 66.000], ["M7", 153.450, 66.000], ["M7", 155.652, 66.000],
  ["M7", 157.300, 66.000], ["M7", 158.950, 66.000], ["M7", 169.650, 66.000], ["M7", 171.150, 66.000], ["M7", 172.652, 66.000], ["M7", 174.300, 66.000], ["M7", 175.950, 66.000], ["M7", 177.450, 66.000],
  ["M7", 179.652, 66.000], ["M7", 181.300, 66.000], ["M7", 182.950, 66.000], ["M7", 193.650, 66.000], ["M7", 195.150, 66.000], ["M7", 196.652, 66.000], ["M7", 198.300, 66.000], ["M7", 199.950, 66.000],
  ["M7", 201.450, 66.000], ["M7", 203.652, 66.000], ["M7", 205.300, 66.000], ["M7", 206.950, 66.000], ["M7", 217.650, 66.000], ["M7", 219.150, 66.000], ["M7", 220.652, 66.000], ["M7", 222.300, 66.000],
  ["M7", 223.950, 66.000], ["M7", 225.450, 66.000], ["M7", 227.652, 66.000], ["M7", 229.300, 66.000], ["M7", 230.950, 66.000], ["M7", 241.650, 66.000], ["M7", 243.150, 66.000], ["M7", 244.652, 66.000],
  ["M7", 246.300, 66.000], ["M7", 247.950, 66.000], ["M7", 249.450, 66.000], ["M7", 251.652, 66.000], ["M7", 253.300, 66.000], ["M7", 254.950, 66.000], ["M7", 265.650, 66.000], ["M7", 267.150, 66.000],
  ["M7", 268.652, 66.000], ["M7", 270.300, 66.000], ["M7", 271.950, 66.000], ["M7", 273.450, 66.000], ["M7", 275.652, 66.000], ["M7", 277.300, 66.000], ["M7", 278.950, 66.000], ["M7", 289.650, 66.000],
  ["M7", 291.150, 66.000], ["M7", 292.652, 66.000], ["M7", 294.300, 66.000], ["M7", 295.950, 66.000], ["M7", 297.450, 66.000], ["M7", 299.652, 66.000], ["M7", 301.300, 66.000], ["M7", 302.950, 66.000],
  ["M7", 313.650, 66.000], ["M7", 315.150, 66.000], ["M7", 316.652, 66.000], ["M7", 318.300, 66.000], ["M7", 319.950, 66.000], ["M7", 321.450, 66.000], ["M7", 323.652, 66.000], ["M7", 325.300, 66.000],
  ["M7", 326.950, 66.000], ["M7", 337.650, 66.000], ["M7", 339.150, 66.000], ["M7", 340.652, 66.000], ["M7", 342.300, 66.000], ["M7", 343.950, 66.000], ["M7", 345.450, 66.000], ["M7", 347.652, 66.000],
  ["M7", 349.300, 66.000], ["M7", 350.950, 66.000], ["M7", 1.650, 90.000], ["M7", 3.150, 90.000], ["M7", 4.652, 90.000], ["M7", 6.300, 90.000], ["M7", 7.950, 90.000], ["M7", 9.450, 90.000],
  ["M7", 11.652, 90.000], ["M7", 13.300, 90.000], ["M7", 14.950, 90.000], ["M7", 25.650, 90.000], ["M7", 27.150, 90.000], ["M7", 28.652, 90.000], ["M7", 30.300, 90.000], ["M7", 31.950, 90.000],
  ["M7", 33.450, 90.000], ["M7", 35.652, 90.000], ["M7", 37.300, 90.000], ["M7", 38.950, 90.000], ["M7", 49.650, 90.000], ["M7", 51.150, 90.000], ["M7", 52.652, 90.000], ["M7", 54.300, 90.000],
  ["M7", 55.950, 90.000], ["M7", 57.450, 90.000], ["M7", 59.652, 90.000], ["M7", 61.300, 90.000], ["M7", 62.950, 90.000], ["M7", 73.650, 90.000], ["M7", 75.150, 90.000], ["M7", 76.652, 90.000],
  ["M7", 78.300, 90.000], ["M7", 79.950, 90.000], ["M7", 81.450, 90.000], ["M7", 83.652, 90.000], ["M7", 85.300, 90.000], ["M7", 86.950, 90.000], ["M7", 97.650, 90.000], ["M7", 99.150, 90.000],
  ["M7", 100.652, 90.000], ["M7", 102.300, 90.000], ["M7", 103.950, 90.000], ["M7", 105.450, 90.000], ["M7", 107.652, 90.000], ["M7", 109.300, 90.000], ["M7", 110.950, 90.000], ["M7", 121.650, 90.000],
  ["M7", 123.150, 90.000], ["M7", 124.652, 90.000], ["M7", 126.300, 90.000], ["M7", 127.950, 90.000], ["M7", 129.450, 90.000], ["M7", 131.652, 90.000], ["M7", 133.300, 90.000], ["M7", 134.950, 90.000],
  ["M7", 145.650, 90.000], ["M7", 147.150, 90.000], ["M7", 148.652, 90.000], ["M7", 150.300, 90.000], ["M7", 153.450, 90.000], ["M7", 155.652, 90.000], ["M7", 157.300, 90.000], ["M7", 158.950, 90.000],
  ["M7", 169.650, 90.000], ["M7", 171.150, 90.000], ["M7", 172.652, 90.000], ["M7", 174.300, 90.000], ["M7", 175.950, 90.000], ["M7", 177.450, 90.000], ["M7", 179.652, 90.000], ["M7", 181.300, 90.000],
  ["M7", 182.950, 90.000], ["M7", 193.650, 90.000], ["M7", 195.150, 90.000], ["M7", 196.652, 90.000], ["M7", 198.300, 90.000], ["M7", 199.950, 90.000], ["M7", 201.450, 90.000], ["M7", 203.652, 90.000],
  ["M7", 205.300, 90.000], ["M7", 206.950, 90.000], ["M7", 217.650, 90.000], ["M7", 219.150, 90.000], ["M7", 220.652, 90.000], ["M7", 222.300, 90.000], ["M7", 223.950, 90.000], ["M7", 225.450, 90.000],
  ["M7", 227.652, 90.000], ["M7", 229.300, 90.000], ["M7", 230.950, 90.000], ["M7", 241.650, 90.000], ["M7", 243.150, 90.000], ["M7", 244.652, 90.000], ["M7", 246.300, 90.000], ["M7", 247.950, 90.000],
  ["M7", 249.450, 90.000], ["M7", 251.652, 90.000], ["M7", 253.300, 90.000], ["M7", 254.950, 90.000], ["M7", 265.650, 90.000], ["M7", 267.150, 90.000], ["M7", 268.652, 90.000], ["M7", 270.300, 90.000],
  ["M7", 271.950, 90.000], ["M7", 273.450, 90.000], ["M7", 275.652, 90.000], ["M7", 277.300, 90.000], ["M7", 278.950, 90.000], ["M7", 289.650, 90.000], ["M7", 291.150, 90.000], ["M7", 292.652, 90.000],
  ["M7", 294.300, 90.000], ["M7", 295.950, 90.000], ["M7", 297.450, 90.000], ["M7", 299.652, 90.000], ["M7", 301.300, 90.000], ["M7", 302.950, 90.000], ["M7", 313.650, 90.000], ["M7", 315.150, 90.000],
  ["M7", 316.652, 90.000], ["M7", 318.300, 90.000], ["M7", 319.950, 90.000], ["M7", 321.450, 90.000], ["M7", 323.652, 90.000], ["M7", 325.300, 90.000], ["M7", 326.950, 90.000], ["M7", 337.650, 90.000],
  ["M7", 339.150, 90.000], ["M7", 340.652, 90.000], ["M7", 342.300, 90.000], ["M7", 343.950, 90.000], ["M7", 345.450, 90.000], ["M7", 347.652, 90.000], ["M7", 349.300, 90.000], ["M7", 350.950, 90.000],
  ["M7", 1.650, 114.000], ["M7", 4.652, 114.000], ["M7", 11.652, 114.000], ["M7", 14.950, 114.000], ["M7", 25.650, 114.000], ["M7", 28.652, 114.000], ["M7", 35.652, 114.000], ["M7", 38.950, 114.000],
  ["M7", 49.650, 114.000], ["M7", 52.652, 114.000], ["M7", 59.652, 114.000], ["M7", 62.950, 114.000], ["M7", 73.650, 114.000], ["M7", 76.652, 114.000], ["M7", 83.652, 114.000], ["M7", 86.950, 114.000],
  ["M7", 97.650, 114.000], ["M7", 100.652, 114.000], ["M7", 107.652, 114.000], ["M7", 110.950, 114.000], ["M7", 121.650, 114.000], ["M7", 124.652, 114.000], ["M7", 131.652, 114.000], ["M7", 134.950, 114.000],
  ["M7", 145.650, 114.000], ["M7", 148.652, 114.000], ["M7", 155.652, 114.000], ["M7", 158.950, 114.000], ["M7", 169.650, 114.000], ["M7", 172.652, 114.000], ["M7", 179.652, 114.000], ["M7", 182.950, 114.000],
  ["M7", 193.650, 114.000], ["M7", 196.652, 114.000], ["M7", 203.652, 114.000], ["M7", 206.950, 114.000], ["M7", 217.650, 114.000], ["M7", 220.652, 114.000], ["M7", 227.652, 114.000], ["M7", 230.950, 114.000],
  ["M7", 241.650, 114.000], ["M7", 244.652, 114.000], ["M7", 251.652, 114.000], ["M7", 254.950, 114.000], ["M7", 265.650, 114.000], ["M7", 268.652, 114.000], ["M7", 275.652, 114.000], ["M7", 278.950, 114.000],
  ["M7", 289.650, 114.000], ["M7", 292.652, 114.000], ["M7", 299.652, 114.000], ["M7", 302.950, 114.000], ["M7", 313.650, 114.000], ["M7", 316.652, 114.000], ["M7", 323.652, 114.000], ["M7", 326.950, 114.000],
  ["M7", 337.650, 114.000], ["M7", 340.652, 114.000], ["M7", 347.652, 114.000], ["M7", 350.950, 114.000],
]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grd_top_f0.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grd_top.shift.sdc", "constraints/shift.sdc"]

# HARDENED BLOCKS
[[macro]]
name = "grd_kernel"
lef = "$build/f0/grd_kernel/views/grd_kernel.lef"
gds = "$build/f0/grd_kernel/pnr/9_final.gds"
lib = { slow = "$build/f0/grd_kernel/views/grd_kernel_ss.lib", typical = "$build/f0/grd_kernel/views/grd_kernel_tt.lib", fast = "$build/f0/grd_kernel/views/grd_kernel_ff.lib" }
report = "$build/signoff/grd_kernel_f0/report.json"

[[macro]]
name = "grd_slice"
lef = "$build/f0/grd_slice/views/grd_slice.lef"
gds = "$build/f0/grd_slice/pnr/9_final.gds"
lib = { slow = "$build/f0/grd_slice/views/grd_slice_ss.lib", typical = "$build/f0/grd_slice/views/grd_slice_tt.lib", fast = "$build/f0/grd_slice/views/grd_slice_ff.lib" }
report = "$build/signoff/grd_slice_f0/report.json"

# MEMORIES INSIDE THE BLOCKS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/f0/tb/macros/fakeram7_256x34.sv"]

# CROSSINGS
# Registers go by instance name, which synthesis ends with the register's kind.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req*"]
reason = "register request, a level held until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_we*", "u_reg_port.cross_addr*", "u_reg_port.cross_wdata*"]
reason = "register command, held stable while the request is high and captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.cross_ack*"]
reason = "register acknowledge, a level held until the request drops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.cross_rdata*"]
reason = "read data, held stable while the acknowledge is high and loaded on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_rst_n*"]
reason = "core reset state, a slow level read by the CORE register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in every clock that it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "resets are held inactive while the chains shift, and the synchronizer flops are off the chains"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement"

# FAULTS
# The result tag one spine stage ahead of its sums (Smithsonite-GRD design review, row 1).
[[fault]]
patch = "$build/f0/faults/fault_tag_retime.patch"
fails = "bench"

# The top's core logic released one cycle before the partitions
# (Smithsonite-GRD design review, row 6).
[[fault]]
patch = "$build/f0/faults/fault_reset_skew.patch"
fails = "bench:run/test=resets,seed=1"

# The crossing's core half cleared by the core reset, which drops its acknowledge under a waiting
# request (Smithsonite-GRD design review, row 5).
[[fault]]
patch = "$build/f0/faults/e1_fault_crossing_core_reset.patch"
command = "make check-crossing STEPPING=f0 SIM_THREADS=1"
says = "crossing check FAILED"

# reg_rst_n asserted between edges on the crossing's core half, which can tear a register or table
# write (Smithsonite-GRD design review, row 18).
[[fault]]
patch = "$build/f0/faults/fault_register_reset_edge.patch"
command = "make check-reset-assert STEPPING=f0"
says = "reset assertion check FAILED"

# The volume sum checked whenever a weighted plane is added to it, qualified by the plane's valid
# in place of a 3D result's tag_valid, so a partial sum beyond the range sets SAT
# (Smithsonite-GRD design review, row E29).
[[fault]]
patch = "$build/f0/faults/e1_fault_volume_tap_plane_valid.patch"
fails = "bench"

# The volume clamp counted for a 2D result too, after a 3D result whose volume clamped
# (Smithsonite-GRD design review, row E29).
[[fault]]
patch = "$build/f0/faults/e1_fault_volume_tap_2d.patch"
fails = "bench"

# The weighted plane's clamp not tapped (Smithsonite-GRD design review, row E29).
[[fault]]
patch = "$build/f0/faults/e1_fault_weighted_tap_missing.patch"
fails = "bench"

# The buffer init taking its buffer from the fill's write buffer, so buffer 1 is never zeroed
# (Smithsonite-GRD design review, row F35).
[[fault]]
patch = "$build/f0/faults/f0_fault_init_one_buffer.patch"
fails = "bench"

# PERR_INFO loaded only while PERR is clear, so a clear that meets a failure keeps the old
# report (Smithsonite-GRD design review, row F32).
[[fault]]
patch = "$build/f0/faults/f0_fault_info_load_clear.patch"
fails = "bench"

# The 3D report keeping plane 0's flags alone (Smithsonite-GRD design review, row F34).
[[fault]]
patch = "$build/f0/faults/f0_fault_plane_zero_only.patch"
fails = "bench"

# The injection's bank compared with the wrong beat bits (Smithsonite-GRD design review, row F34).
[[fault]]
patch = "$build/f0/faults/f0_fault_inject_wrong_bank.patch"
fails = "bench"

# The queue's room counting a word in every cycle in which smp_ready is high, taken or not, so
# smp_ready toggles while 63 words are held.
[[fault]]
patch = "$build/f0/faults/e1_fault_queue_room_ready.patch"
fails = "bench:run/test=resets,queue_room,core_port_reset,reset_ready,seed=2"

# smp_ready cleared with the queue, one edge after the queue enters reset, so a word is taken on
# the edge at which the queue clears.
[[fault]]
patch = "$build/f0/faults/e1_fault_sample_ready_reset.patch"
fails = "bench:run/test=resets,queue_room,core_port_reset,reset_ready,seed=2"

# The fill port entering reset with the core, so fill_tready falls one edge later and a beat is
# taken on the edge at which the fill controller clears.
[[fault]]
patch = "$build/f0/faults/e1_fault_fill_ready_reset.patch"
fails = "bench:run/test=resets,queue_room,core_port_reset,reset_ready,seed=2"

# The register port's copy of the core state cleared to "in reset" by reg_rst_n, so CORE reads 1
# after a register port reset alone.
[[fault]]
patch = "$build/f0/faults/e1_fault_core_state_sync.patch"
fails = "bench:run/test=resets,queue_room,core_port_reset,reset_ready,seed=2"
