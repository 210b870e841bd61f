# Bump pads of the top, 4 um apart along the V8 arrays under each pad.
# Written by flow/tcl/power_sources.tcl from the top's floorplan (make power-sources).
[power.sources]
VDD = [
  ["M9", 161.440, 488.220],
  ["M9", 165.440, 488.220],
  ["M9", 169.440, 488.220],
  ["M9", 173.440, 488.220],
  ["M9", 161.440, 478.220],
  ["M9", 165.440, 478.220],
  ["M9", 169.440, 478.220],
  ["M9", 173.440, 478.220],
  ["M9", 161.440, 388.220],
  ["M9", 165.440, 388.220],
  ["M9", 169.440, 388.220],
  ["M9", 173.440, 388.220],
  ["M9", 161.440, 378.220],
  ["M9", 165.440, 378.220],
  ["M9", 169.440, 378.220],
  ["M9", 173.440, 378.220],
  ["M9", 161.440, 288.220],
  ["M9", 165.440, 288.220],
  ["M9", 169.440, 288.220],
  ["M9", 173.440, 288.220],
  ["M9", 161.440, 278.220],
  ["M9", 165.440, 278.220],
  ["M9", 169.440, 278.220],
  ["M9", 173.440, 278.220],
  ["M9", 161.440, 188.220],
  ["M9", 165.440, 188.220],
  ["M9", 169.440, 188.220],
  ["M9", 173.440, 188.220],
  ["M9", 161.440, 178.220],
  ["M9", 165.440, 178.220],
  ["M9", 169.440, 178.220],
  ["M9", 173.440, 178.220],
  ["M9", 161.440, 88.220],
  ["M9", 165.440, 88.220],
  ["M9", 169.440, 88.220],
  ["M9", 173.440, 88.220],
  ["M9", 161.440, 78.220],
  ["M9", 165.440, 78.220],
  ["M9", 169.440, 78.220],
  ["M9", 173.440, 78.220],
  ["M9", 111.440, 438.220],
  ["M9", 115.440, 438.220],
  ["M9", 119.440, 438.220],
  ["M9", 123.440, 438.220],
  ["M9", 111.440, 428.220],
  ["M9", 115.440, 428.220],
  ["M9", 119.440, 428.220],
  ["M9", 123.440, 428.220],
  ["M9", 111.440, 338.220],
  ["M9", 115.440, 338.220],
  ["M9", 119.440, 338.220],
  ["M9", 123.440, 338.220],
  ["M9", 111.440, 328.220],
  ["M9", 115.440, 328.220],
  ["M9", 119.440, 328.220],
  ["M9", 123.440, 328.220],
  ["M9", 111.440, 238.220],
  ["M9", 115.440, 238.220],
  ["M9", 119.440, 238.220],
  ["M9", 123.440, 238.220],
  ["M9", 111.440, 228.220],
  ["M9", 115.440, 228.220],
  ["M9", 119.440, 228.220],
  ["M9", 123.440, 228.220],
  ["M9", 111.440, 138.220],
  ["M9", 115.440, 138.220],
  ["M9", 119.440, 138.220],
  ["M9", 123.440, 138.220],
  ["M9", 111.440, 128.220],
  ["M9", 115.440, 128.220],
  ["M9", 119.440, 128.220],
  ["M9", 123.440, 128.220],
  ["M9", 111.440, 38.220],
  ["M9", 115.440, 38.220],
  ["M9", 119.440, 38.220],
  ["M9", 123.440, 38.220],
  ["M9", 111.440, 28.220],
  ["M9", 115.440, 28.220],
  ["M9", 119.440, 28.220],
  ["M9", 123.440, 28.220],
  ["M9", 61.440, 488.220],
  ["M9", 65.440, 488.220],
  ["M9", 69.440, 488.220],
  ["M9", 73.440, 488.220],
  ["M9", 61.440, 478.220],
  ["M9", 65.440, 478.220],
  ["M9", 69.440, 478.220],
  ["M9", 73.440, 478.220],
  ["M9", 61.440, 388.220],
  ["M9", 65.440, 388.220],
  ["M9", 69.440, 388.220],
  ["M9", 73.440, 388.220],
  ["M9", 61.440, 378.220],
  ["M9", 65.440, 378.220],
  ["M9", 69.440, 378.220],
  ["M9", 73.440, 378.220],
  ["M9", 61.440, 288.220],
  ["M9", 65.440, 288.220],
  ["M9", 69.440, 288.220],
  ["M9", 73.440, 288.220],
  ["M9", 61.440, 278.220],
  ["M9", 65.440, 278.220],
  ["M9", 69.440, 278.220],
  ["M9", 73.440, 278.220],
  ["M9", 61.440, 188.220],
  ["M9", 65.440, 188.220],
  ["M9", 69.440, 188.220],
  ["M9", 73.440, 188.220],
  ["M9", 61.440, 178.220],
  ["M9", 65.440, 178.220],
  ["M9", 69.440, 178.220],
  ["M9", 73.440, 178.220],
  ["M9", 61.440, 88.220],
  ["M9", 65.440, 88.220],
  ["M9", 69.440, 88.220],
  ["M9", 73.440, 88.220],
  ["M9", 61.440, 78.220],
  ["M9", 65.440, 78.220],
  ["M9", 69.440, 78.220],
  ["M9", 73.440, 78.220],
  ["M9", 11.440, 538.220],
  ["M9", 15.440, 538.220],
  ["M9", 19.440, 538.220],
  ["M9", 23.440, 538.220],
  ["M9", 11.440, 528.220],
  ["M9", 15.440, 528.220],
  ["M9", 19.440, 528.220],
  ["M9", 23.440, 528.220],
  ["M9", 11.440, 438.220],
  ["M9", 15.440, 438.220],
  ["M9", 19.440, 438.220],
  ["M9", 23.440, 438.220],
  ["M9", 11.440, 428.220],
  ["M9", 15.440, 428.220],
  ["M9", 19.440, 428.220],
  ["M9", 23.440, 428.220],
  ["M9", 11.440, 338.220],
  ["M9", 15.440, 338.220],
  ["M9", 19.440, 338.220],
  ["M9", 23.440, 338.220],
  ["M9", 11.440, 328.220],
  ["M9", 15.440, 328.220],
  ["M9", 19.440, 328.220],
  ["M9", 23.440, 328.220],
  ["M9", 11.440, 238.220],
  ["M9", 15.440, 238.220],
  ["M9", 19.440, 238.220],
  ["M9", 23.440, 238.220],
  ["M9", 11.440, 228.220],
  ["M9", 15.440, 228.220],
  ["M9", 19.440, 228.220],
  ["M9", 23.440, 228.220],
  ["M9", 11.440, 138.220],
  ["M9", 15.440, 138.220],
  ["M9", 19.440, 138.220],
  ["M9", 23.440, 138.220],
  ["M9", 11.440, 128.220],
  ["M9", 15.440, 128.220],
  ["M9", 19.440, 128.220],
  ["M9", 23.440, 128.220],
  ["M9", 11.440, 38.220],
  ["M9", 15.440, 38.220],
  ["M9", 19.440, 38.220],
  ["M9", 23.440, 38.220],
  ["M9", 11.440, 28.220],
  ["M9", 15.440, 28.220],
  ["M9", 19.440, 28.220],
  ["M9", 23.440, 28.220]
]
VSS = [
  ["M9", 161.440, 433.220],
  ["M9", 165.440, 433.220],
  ["M9", 169.440, 433.220],
  ["M9", 173.440, 433.220],
  ["M9", 161.440, 423.220],
  ["M9", 165.440, 423.220],
  ["M9", 169.440, 423.220],
  ["M9", 173.440, 423.220],
  ["M9", 161.440, 333.220],
  ["M9", 165.440, 333.220],
  ["M9", 169.440, 333.220],
  ["M9", 173.440, 333.220],
  ["M9", 161.440, 323.220],
  ["M9", 165.440, 323.220],
  ["M9", 169.440, 323.220],
  ["M9", 173.440, 323.220],
  ["M9", 161.440, 233.220],
  ["M9", 165.440, 233.220],
  ["M9", 169.440, 233.220],
  ["M9", 173.440, 233.220],
  ["M9", 161.440, 223.220],
  ["M9", 165.440, 223.220],
  ["M9", 169.440, 223.220],
  ["M9", 173.440, 223.220],
  ["M9", 161.440, 133.220],
  ["M9", 165.440, 133.220],
  ["M9", 169.440, 133.220],
  ["M9", 173.440, 133.220],
  ["M9", 161.440, 123.220],
  ["M9", 165.440, 123.220],
  ["M9", 169.440, 123.220],
  ["M9", 173.440, 123.220],
  ["M9", 161.440, 33.220],
  ["M9", 165.440, 33.220],
  ["M9", 169.440, 33.220],
  ["M9", 173.440, 33.220],
  ["M9", 161.440, 23.220],
  ["M9", 165.440, 23.220],
  ["M9", 169.440, 23.220],
  ["M9", 173.440, 23.220],
  ["M9", 111.440, 483.220],
  ["M9", 115.440, 483.220],
  ["M9", 119.440, 483.220],
  ["M9", 123.440, 483.220],
  ["M9", 111.440, 473.220],
  ["M9", 115.440, 473.220],
  ["M9", 119.440, 473.220],
  ["M9", 123.440, 473.220],
  ["M9", 111.440, 383.220],
  ["M9", 115.440, 383.220],
  ["M9", 119.440, 383.220],
  ["M9", 123.440, 383.220],
  ["M9", 111.440, 373.220],
  ["M9", 115.440, 373.220],
  ["M9", 119.440, 373.220],
  ["M9", 123.440, 373.220],
  ["M9", 111.440, 283.220],
  ["M9", 115.440, 283.220],
  ["M9", 119.440, 283.220],
  ["M9", 123.440, 283.220],
  ["M9", 111.440, 273.220],
  ["M9", 115.440, 273.220],
  ["M9", 119.440, 273.220],
  ["M9", 123.440, 273.220],
  ["M9", 111.440, 183.220],
  ["M9", 115.440, 183.220],
  ["M9", 119.440, 183.220],
  ["M9", 123.440, 183.220],
  ["M9", 111.440, 173.220],
  ["M9", 115.440, 173.220],
  ["M9", 119.440, 173.220],
  ["M9", 123.440, 173.220],
  ["M9", 111.440, 83.220],
  ["M9", 115.440, 83.220],
  ["M9", 119.440, 83.220],
  ["M9", 123.440, 83.220],
  ["M9", 111.440, 73.220],
  ["M9", 115.440, 73.220],
  ["M9", 119.440, 73.220],
  ["M9", 123.440, 73.220],
  ["M9", 61.440, 533.220],
  ["M9", 65.440, 533.220],
  ["M9", 69.440, 533.220],
  ["M9", 73.440, 533.220],
  ["M9", 61.440, 523.220],
  ["M9", 65.440, 523.220],
  ["M9", 69.440, 523.220],
  ["M9", 73.440, 523.220],
  ["M9", 61.440, 433.220],
  ["M9", 65.440, 433.220],
  ["M9", 69.440, 433.220],
  ["M9", 73.440, 433.220],
  ["M9", 61.440, 423.220],
  ["M9", 65.440, 423.220],
  ["M9", 69.440, 423.220],
  ["M9", 73.440, 423.220],
  ["M9", 61.440, 333.220],
  ["M9", 65.440, 333.220],
  ["M9", 69.440, 333.220],
  ["M9", 73.440, 333.220],
  ["M9", 61.440, 323.220],
  ["M9", 65.440, 323.220],
  ["M9", 69.440, 323.220],
  ["M9", 73.440, 323.220],
  ["M9", 61.440, 233.220],
  ["M9", 65.440, 233.220],
  ["M9", 69.440, 233.220],
  ["M9", 73.440, 233.220],
  ["M9", 61.440, 223.220],
  ["M9", 65.440, 223.220],
  ["M9", 69.440, 223.220],
  ["M9", 73.440, 223.220],
  ["M9", 61.440, 133.220],
  ["M9", 65.440, 133.220],
  ["M9", 69.440, 133.220],
  ["M9", 73.440, 133.220],
  ["M9", 61.440, 123.220],
  ["M9", 65.440, 123.220],
  ["M9", 69.440, 123.220],
  ["M9", 73.440, 123.220],
  ["M9", 61.440, 33.220],
  ["M9", 65.440, 33.220],
  ["M9", 69.440, 33.220],
  ["M9", 73.440, 33.220],
  ["M9", 61.440, 23.220],
  ["M9", 65.440, 23.220],
  ["M9", 69.440, 23.220],
  ["M9", 73.440, 23.220],
  ["M9", 11.440, 483.220],
  ["M9", 15.440, 483.220],
  ["M9", 19.440, 483.220],
  ["M9", 23.440, 483.220],
  ["M9", 11.440, 473.220],
  ["M9", 15.440, 473.220],
  ["M9", 19.440, 473.220],
  ["M9", 23.440, 473.220],
  ["M9", 11.440, 383.220],
  ["M9", 15.440, 383.220],
  ["M9", 19.440, 383.220],
  ["M9", 23.440, 383.220],
  ["M9", 11.440, 373.220],
  ["M9", 15.440, 373.220],
  ["M9", 19.440, 373.220],
  ["M9", 23.440, 373.220],
  ["M9", 11.440, 283.220],
  ["M9", 15.440, 283.220],
  ["M9", 19.440, 283.220],
  ["M9", 23.440, 283.220],
  ["M9", 11.440, 273.220],
  ["M9", 15.440, 273.220],
  ["M9", 19.440, 273.220],
  ["M9", 23.440, 273.220],
  ["M9", 11.440, 183.220],
  ["M9", 15.440, 183.220],
  ["M9", 19.440, 183.220],
  ["M9", 23.440, 183.220],
  ["M9", 11.440, 173.220],
  ["M9", 15.440, 173.220],
  ["M9", 19.440, 173.220],
  ["M9", 23.440, 173.220],
  ["M9", 11.440, 83.220],
  ["M9", 15.440, 83.220],
  ["M9", 19.440, 83.220],
  ["M9", 23.440, 83.220],
  ["M9", 11.440, 73.220],
  ["M9", 15.440, 73.220],
  ["M9", 19.440, 73.220],
  ["M9", 23.440, 73.220]
]
