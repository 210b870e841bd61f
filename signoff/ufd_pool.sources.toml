# Bump pads of the top, 4 um apart along the V8 arrays under each pad.
# Written by flow/tcl/power_sources.tcl from the top's floorplan (make power-sources).
[power.sources]
VDD = [
  ["M9", 161.200, 372.620],
  ["M9", 165.200, 372.620],
  ["M9", 169.200, 372.620],
  ["M9", 173.200, 372.620],
  ["M9", 161.200, 362.620],
  ["M9", 165.200, 362.620],
  ["M9", 169.200, 362.620],
  ["M9", 173.200, 362.620],
  ["M9", 161.200, 272.620],
  ["M9", 165.200, 272.620],
  ["M9", 169.200, 272.620],
  ["M9", 173.200, 272.620],
  ["M9", 161.200, 262.620],
  ["M9", 165.200, 262.620],
  ["M9", 169.200, 262.620],
  ["M9", 173.200, 262.620],
  ["M9", 161.200, 172.620],
  ["M9", 165.200, 172.620],
  ["M9", 169.200, 172.620],
  ["M9", 173.200, 172.620],
  ["M9", 161.200, 162.620],
  ["M9", 165.200, 162.620],
  ["M9", 169.200, 162.620],
  ["M9", 173.200, 162.620],
  ["M9", 161.200, 72.620],
  ["M9", 165.200, 72.620],
  ["M9", 169.200, 72.620],
  ["M9", 173.200, 72.620],
  ["M9", 161.200, 62.620],
  ["M9", 165.200, 62.620],
  ["M9", 169.200, 62.620],
  ["M9", 173.200, 62.620],
  ["M9", 111.200, 422.620],
  ["M9", 115.200, 422.620],
  ["M9", 119.200, 422.620],
  ["M9", 123.200, 422.620],
  ["M9", 111.200, 412.620],
  ["M9", 115.200, 412.620],
  ["M9", 119.200, 412.620],
  ["M9", 123.200, 412.620],
  ["M9", 111.200, 322.620],
  ["M9", 115.200, 322.620],
  ["M9", 119.200, 322.620],
  ["M9", 123.200, 322.620],
  ["M9", 111.200, 312.620],
  ["M9", 115.200, 312.620],
  ["M9", 119.200, 312.620],
  ["M9", 123.200, 312.620],
  ["M9", 111.200, 222.620],
  ["M9", 115.200, 222.620],
  ["M9", 119.200, 222.620],
  ["M9", 123.200, 222.620],
  ["M9", 111.200, 212.620],
  ["M9", 115.200, 212.620],
  ["M9", 119.200, 212.620],
  ["M9", 123.200, 212.620],
  ["M9", 111.200, 122.620],
  ["M9", 115.200, 122.620],
  ["M9", 119.200, 122.620],
  ["M9", 123.200, 122.620],
  ["M9", 111.200, 112.620],
  ["M9", 115.200, 112.620],
  ["M9", 119.200, 112.620],
  ["M9", 123.200, 112.620],
  ["M9", 111.200, 22.620],
  ["M9", 115.200, 22.620],
  ["M9", 119.200, 22.620],
  ["M9", 123.200, 22.620],
  ["M9", 111.200, 12.620],
  ["M9", 115.200, 12.620],
  ["M9", 119.200, 12.620],
  ["M9", 123.200, 12.620],
  ["M9", 61.200, 472.620],
  ["M9", 65.200, 472.620],
  ["M9", 69.200, 472.620],
  ["M9", 73.200, 472.620],
  ["M9", 61.200, 462.620],
  ["M9", 65.200, 462.620],
  ["M9", 69.200, 462.620],
  ["M9", 73.200, 462.620],
  ["M9", 61.200, 372.620],
  ["M9", 65.200, 372.620],
  ["M9", 69.200, 372.620],
  ["M9", 73.200, 372.620],
  ["M9", 61.200, 362.620],
  ["M9", 65.200, 362.620],
  ["M9", 69.200, 362.620],
  ["M9", 73.200, 362.620],
  ["M9", 61.200, 272.620],
  ["M9", 65.200, 272.620],
  ["M9", 69.200, 272.620],
  ["M9", 73.200, 272.620],
  ["M9", 61.200, 262.620],
  ["M9", 65.200, 262.620],
  ["M9", 69.200, 262.620],
  ["M9", 73.200, 262.620],
  ["M9", 61.200, 172.620],
  ["M9", 65.200, 172.620],
  ["M9", 69.200, 172.620],
  ["M9", 73.200, 172.620],
  ["M9", 61.200, 162.620],
  ["M9", 65.200, 162.620],
  ["M9", 69.200, 162.620],
  ["M9", 73.200, 162.620],
  ["M9", 61.200, 72.620],
  ["M9", 65.200, 72.620],
  ["M9", 69.200, 72.620],
  ["M9", 73.200, 72.620],
  ["M9", 61.200, 62.620],
  ["M9", 65.200, 62.620],
  ["M9", 69.200, 62.620],
  ["M9", 73.200, 62.620],
  ["M9", 11.200, 522.620],
  ["M9", 15.200, 522.620],
  ["M9", 19.200, 522.620],
  ["M9", 23.200, 522.620],
  ["M9", 11.200, 512.620],
  ["M9", 15.200, 512.620],
  ["M9", 19.200, 512.620],
  ["M9", 23.200, 512.620],
  ["M9", 11.200, 422.620],
  ["M9", 15.200, 422.620],
  ["M9", 19.200, 422.620],
  ["M9", 23.200, 422.620],
  ["M9", 11.200, 412.620],
  ["M9", 15.200, 412.620],
  ["M9", 19.200, 412.620],
  ["M9", 23.200, 412.620],
  ["M9", 11.200, 322.620],
  ["M9", 15.200, 322.620],
  ["M9", 19.200, 322.620],
  ["M9", 23.200, 322.620],
  ["M9", 11.200, 312.620],
  ["M9", 15.200, 312.620],
  ["M9", 19.200, 312.620],
  ["M9", 23.200, 312.620],
  ["M9", 11.200, 222.620],
  ["M9", 15.200, 222.620],
  ["M9", 19.200, 222.620],
  ["M9", 23.200, 222.620],
  ["M9", 11.200, 212.620],
  ["M9", 15.200, 212.620],
  ["M9", 19.200, 212.620],
  ["M9", 23.200, 212.620],
  ["M9", 11.200, 122.620],
  ["M9", 15.200, 122.620],
  ["M9", 19.200, 122.620],
  ["M9", 23.200, 122.620],
  ["M9", 11.200, 112.620],
  ["M9", 15.200, 112.620],
  ["M9", 19.200, 112.620],
  ["M9", 23.200, 112.620],
  ["M9", 11.200, 22.620],
  ["M9", 15.200, 22.620],
  ["M9", 19.200, 22.620],
  ["M9", 23.200, 22.620],
  ["M9", 11.200, 12.620],
  ["M9", 15.200, 12.620],
  ["M9", 19.200, 12.620],
  ["M9", 23.200, 12.620]
]
VSS = [
  ["M9", 161.200, 417.620],
  ["M9", 165.200, 417.620],
  ["M9", 169.200, 417.620],
  ["M9", 173.200, 417.620],
  ["M9", 161.200, 407.620],
  ["M9", 165.200, 407.620],
  ["M9", 169.200, 407.620],
  ["M9", 173.200, 407.620],
  ["M9", 161.200, 317.620],
  ["M9", 165.200, 317.620],
  ["M9", 169.200, 317.620],
  ["M9", 173.200, 317.620],
  ["M9", 161.200, 307.620],
  ["M9", 165.200, 307.620],
  ["M9", 169.200, 307.620],
  ["M9", 173.200, 307.620],
  ["M9", 161.200, 217.620],
  ["M9", 165.200, 217.620],
  ["M9", 169.200, 217.620],
  ["M9", 173.200, 217.620],
  ["M9", 161.200, 207.620],
  ["M9", 165.200, 207.620],
  ["M9", 169.200, 207.620],
  ["M9", 173.200, 207.620],
  ["M9", 161.200, 117.620],
  ["M9", 165.200, 117.620],
  ["M9", 169.200, 117.620],
  ["M9", 173.200, 117.620],
  ["M9", 161.200, 107.620],
  ["M9", 165.200, 107.620],
  ["M9", 169.200, 107.620],
  ["M9", 173.200, 107.620],
  ["M9", 161.200, 17.620],
  ["M9", 165.200, 17.620],
  ["M9", 169.200, 17.620],
  ["M9", 173.200, 17.620],
  ["M9", 161.200, 7.620],
  ["M9", 165.200, 7.620],
  ["M9", 169.200, 7.620],
  ["M9", 173.200, 7.620],
  ["M9", 111.200, 367.620],
  ["M9", 115.200, 367.620],
  ["M9", 119.200, 367.620],
  ["M9", 123.200, 367.620],
  ["M9", 111.200, 357.620],
  ["M9", 115.200, 357.620],
  ["M9", 119.200, 357.620],
  ["M9", 123.200, 357.620],
  ["M9", 111.200, 267.620],
  ["M9", 115.200, 267.620],
  ["M9", 119.200, 267.620],
  ["M9", 123.200, 267.620],
  ["M9", 111.200, 257.620],
  ["M9", 115.200, 257.620],
  ["M9", 119.200, 257.620],
  ["M9", 123.200, 257.620],
  ["M9", 111.200, 167.620],
  ["M9", 115.200, 167.620],
  ["M9", 119.200, 167.620],
  ["M9", 123.200, 167.620],
  ["M9", 111.200, 157.620],
  ["M9", 115.200, 157.620],
  ["M9", 119.200, 157.620],
  ["M9", 123.200, 157.620],
  ["M9", 111.200, 67.620],
  ["M9", 115.200, 67.620],
  ["M9", 119.200, 67.620],
  ["M9", 123.200, 67.620],
  ["M9", 111.200, 57.620],
  ["M9", 115.200, 57.620],
  ["M9", 119.200, 57.620],
  ["M9", 123.200, 57.620],
  ["M9", 61.200, 517.620],
  ["M9", 65.200, 517.620],
  ["M9", 69.200, 517.620],
  ["M9", 73.200, 517.620],
  ["M9", 61.200, 507.620],
  ["M9", 65.200, 507.620],
  ["M9", 69.200, 507.620],
  ["M9", 73.200, 507.620],
  ["M9", 61.200, 417.620],
  ["M9", 65.200, 417.620],
  ["M9", 69.200, 417.620],
  ["M9", 73.200, 417.620],
  ["M9", 61.200, 407.620],
  ["M9", 65.200, 407.620],
  ["M9", 69.200, 407.620],
  ["M9", 73.200, 407.620],
  ["M9", 61.200, 317.620],
  ["M9", 65.200, 317.620],
  ["M9", 69.200, 317.620],
  ["M9", 73.200, 317.620],
  ["M9", 61.200, 307.620],
  ["M9", 65.200, 307.620],
  ["M9", 69.200, 307.620],
  ["M9", 73.200, 307.620],
  ["M9", 61.200, 217.620],
  ["M9", 65.200, 217.620],
  ["M9", 69.200, 217.620],
  ["M9", 73.200, 217.620],
  ["M9", 61.200, 207.620],
  ["M9", 65.200, 207.620],
  ["M9", 69.200, 207.620],
  ["M9", 73.200, 207.620],
  ["M9", 61.200, 117.620],
  ["M9", 65.200, 117.620],
  ["M9", 69.200, 117.620],
  ["M9", 73.200, 117.620],
  ["M9", 61.200, 107.620],
  ["M9", 65.200, 107.620],
  ["M9", 69.200, 107.620],
  ["M9", 73.200, 107.620],
  ["M9", 61.200, 17.620],
  ["M9", 65.200, 17.620],
  ["M9", 69.200, 17.620],
  ["M9", 73.200, 17.620],
  ["M9", 61.200, 7.620],
  ["M9", 65.200, 7.620],
  ["M9", 69.200, 7.620],
  ["M9", 73.200, 7.620],
  ["M9", 11.200, 467.620],
  ["M9", 15.200, 467.620],
  ["M9", 19.200, 467.620],
  ["M9", 23.200, 467.620],
  ["M9", 11.200, 457.620],
  ["M9", 15.200, 457.620],
  ["M9", 19.200, 457.620],
  ["M9", 23.200, 457.620],
  ["M9", 11.200, 367.620],
  ["M9", 15.200, 367.620],
  ["M9", 19.200, 367.620],
  ["M9", 23.200, 367.620],
  ["M9", 11.200, 357.620],
  ["M9", 15.200, 357.620],
  ["M9", 19.200, 357.620],
  ["M9", 23.200, 357.620],
  ["M9", 11.200, 267.620],
  ["M9", 15.200, 267.620],
  ["M9", 19.200, 267.620],
  ["M9", 23.200, 267.620],
  ["M9", 11.200, 257.620],
  ["M9", 15.200, 257.620],
  ["M9", 19.200, 257.620],
  ["M9", 23.200, 257.620],
  ["M9", 11.200, 167.620],
  ["M9", 15.200, 167.620],
  ["M9", 19.200, 167.620],
  ["M9", 23.200, 167.620],
  ["M9", 11.200, 157.620],
  ["M9", 15.200, 157.620],
  ["M9", 19.200, 157.620],
  ["M9", 23.200, 157.620],
  ["M9", 11.200, 67.620],
  ["M9", 15.200, 67.620],
  ["M9", 19.200, 67.620],
  ["M9", 23.200, 67.620],
  ["M9", 11.200, 57.620],
  ["M9", 15.200, 57.620],
  ["M9", 19.200, 57.620],
  ["M9", 23.200, 57.620]
]
