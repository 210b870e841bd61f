# Bump pad fingers of the top, one point over each V8 array under a finger.
# Written by flow/tcl/power_sources.tcl from the top's floorplan (make power-sources).
[power.sources]
VDD = [
  ["M9", 175.440, 372.620],
  ["M9", 175.440, 362.620],
  ["M9", 172.240, 372.620],
  ["M9", 172.240, 362.620],
  ["M9", 169.040, 372.620],
  ["M9", 169.040, 362.620],
  ["M9", 165.840, 372.620],
  ["M9", 165.840, 362.620],
  ["M9", 162.640, 372.620],
  ["M9", 162.640, 362.620],
  ["M9", 159.440, 372.620],
  ["M9", 159.440, 362.620],
  ["M9", 175.440, 272.620],
  ["M9", 175.440, 262.620],
  ["M9", 172.240, 272.620],
  ["M9", 172.240, 262.620],
  ["M9", 169.040, 272.620],
  ["M9", 169.040, 262.620],
  ["M9", 165.840, 272.620],
  ["M9", 165.840, 262.620],
  ["M9", 162.640, 272.620],
  ["M9", 162.640, 262.620],
  ["M9", 159.440, 272.620],
  ["M9", 159.440, 262.620],
  ["M9", 175.440, 172.620],
  ["M9", 175.440, 162.620],
  ["M9", 172.240, 172.620],
  ["M9", 172.240, 162.620],
  ["M9", 169.040, 172.620],
  ["M9", 169.040, 162.620],
  ["M9", 165.840, 172.620],
  ["M9", 165.840, 162.620],
  ["M9", 162.640, 172.620],
  ["M9", 162.640, 162.620],
  ["M9", 159.440, 172.620],
  ["M9", 159.440, 162.620],
  ["M9", 175.440, 72.620],
  ["M9", 175.440, 62.620],
  ["M9", 172.240, 72.620],
  ["M9", 172.240, 62.620],
  ["M9", 169.040, 72.620],
  ["M9", 169.040, 62.620],
  ["M9", 165.840, 72.620],
  ["M9", 165.840, 62.620],
  ["M9", 162.640, 72.620],
  ["M9", 162.640, 62.620],
  ["M9", 159.440, 72.620],
  ["M9", 159.440, 62.620],
  ["M9", 125.440, 422.620],
  ["M9", 125.440, 412.620],
  ["M9", 122.240, 422.620],
  ["M9", 122.240, 412.620],
  ["M9", 119.040, 422.620],
  ["M9", 119.040, 412.620],
  ["M9", 115.840, 422.620],
  ["M9", 115.840, 412.620],
  ["M9", 112.640, 422.620],
  ["M9", 112.640, 412.620],
  ["M9", 109.440, 422.620],
  ["M9", 109.440, 412.620],
  ["M9", 125.440, 322.620],
  ["M9", 125.440, 312.620],
  ["M9", 122.240, 322.620],
  ["M9", 122.240, 312.620],
  ["M9", 119.040, 322.620],
  ["M9", 119.040, 312.620],
  ["M9", 115.840, 322.620],
  ["M9", 115.840, 312.620],
  ["M9", 112.640, 322.620],
  ["M9", 112.640, 312.620],
  ["M9", 109.440, 322.620],
  ["M9", 109.440, 312.620],
  ["M9", 125.440, 222.620],
  ["M9", 125.440, 212.620],
  ["M9", 122.240, 222.620],
  ["M9", 122.240, 212.620],
  ["M9", 119.040, 222.620],
  ["M9", 119.040, 212.620],
  ["M9", 115.840, 222.620],
  ["M9", 115.840, 212.620],
  ["M9", 112.640, 222.620],
  ["M9", 112.640, 212.620],
  ["M9", 109.440, 222.620],
  ["M9", 109.440, 212.620],
  ["M9", 125.440, 122.620],
  ["M9", 125.440, 112.620],
  ["M9", 122.240, 122.620],
  ["M9", 122.240, 112.620],
  ["M9", 119.040, 122.620],
  ["M9", 119.040, 112.620],
  ["M9", 115.840, 122.620],
  ["M9", 115.840, 112.620],
  ["M9", 112.640, 122.620],
  ["M9", 112.640, 112.620],
  ["M9", 109.440, 122.620],
  ["M9", 109.440, 112.620],
  ["M9", 125.440, 22.620],
  ["M9", 125.440, 12.620],
  ["M9", 122.240, 22.620],
  ["M9", 122.240, 12.620],
  ["M9", 119.040, 22.620],
  ["M9", 119.040, 12.620],
  ["M9", 115.840, 22.620],
  ["M9", 115.840, 12.620],
  ["M9", 112.640, 22.620],
  ["M9", 112.640, 12.620],
  ["M9", 109.440, 22.620],
  ["M9", 109.440, 12.620],
  ["M9", 75.440, 472.620],
  ["M9", 75.440, 462.620],
  ["M9", 72.240, 472.620],
  ["M9", 72.240, 462.620],
  ["M9", 69.040, 472.620],
  ["M9", 69.040, 462.620],
  ["M9", 65.840, 472.620],
  ["M9", 65.840, 462.620],
  ["M9", 62.640, 472.620],
  ["M9", 62.640, 462.620],
  ["M9", 59.440, 472.620],
  ["M9", 59.440, 462.620],
  ["M9", 75.440, 372.620],
  ["M9", 75.440, 362.620],
  ["M9", 72.240, 372.620],
  ["M9", 72.240, 362.620],
  ["M9", 69.040, 372.620],
  ["M9", 69.040, 362.620],
  ["M9", 65.840, 372.620],
  ["M9", 65.840, 362.620],
  ["M9", 62.640, 372.620],
  ["M9", 62.640, 362.620],
  ["M9", 59.440, 372.620],
  ["M9", 59.440, 362.620],
  ["M9", 75.440, 272.620],
  ["M9", 75.440, 262.620],
  ["M9", 72.240, 272.620],
  ["M9", 72.240, 262.620],
  ["M9", 69.040, 272.620],
  ["M9", 69.040, 262.620],
  ["M9", 65.840, 272.620],
  ["M9", 65.840, 262.620],
  ["M9", 62.640, 272.620],
  ["M9", 62.640, 262.620],
  ["M9", 59.440, 272.620],
  ["M9", 59.440, 262.620],
  ["M9", 75.440, 172.620],
  ["M9", 75.440, 162.620],
  ["M9", 72.240, 172.620],
  ["M9", 72.240, 162.620],
  ["M9", 69.040, 172.620],
  ["M9", 69.040, 162.620],
  ["M9", 65.840, 172.620],
  ["M9", 65.840, 162.620],
  ["M9", 62.640, 172.620],
  ["M9", 62.640, 162.620],
  ["M9", 59.440, 172.620],
  ["M9", 59.440, 162.620],
  ["M9", 75.440, 72.620],
  ["M9", 75.440, 62.620],
  ["M9", 72.240, 72.620],
  ["M9", 72.240, 62.620],
  ["M9", 69.040, 72.620],
  ["M9", 69.040, 62.620],
  ["M9", 65.840, 72.620],
  ["M9", 65.840, 62.620],
  ["M9", 62.640, 72.620],
  ["M9", 62.640, 62.620],
  ["M9", 59.440, 72.620],
  ["M9", 59.440, 62.620],
  ["M9", 25.440, 522.620],
  ["M9", 25.440, 512.620],
  ["M9", 22.240, 522.620],
  ["M9", 22.240, 512.620],
  ["M9", 19.040, 522.620],
  ["M9", 19.040, 512.620],
  ["M9", 15.840, 522.620],
  ["M9", 15.840, 512.620],
  ["M9", 12.640, 522.620],
  ["M9", 12.640, 512.620],
  ["M9", 9.440, 522.620],
  ["M9", 9.440, 512.620],
  ["M9", 25.440, 422.620],
  ["M9", 25.440, 412.620],
  ["M9", 22.240, 422.620],
  ["M9", 22.240, 412.620],
  ["M9", 19.040, 422.620],
  ["M9", 19.040, 412.620],
  ["M9", 15.840, 422.620],
  ["M9", 15.840, 412.620],
  ["M9", 12.640, 422.620],
  ["M9", 12.640, 412.620],
  ["M9", 9.440, 422.620],
  ["M9", 9.440, 412.620],
  ["M9", 25.440, 322.620],
  ["M9", 25.440, 312.620],
  ["M9", 22.240, 322.620],
  ["M9", 22.240, 312.620],
  ["M9", 19.040, 322.620],
  ["M9", 19.040, 312.620],
  ["M9", 15.840, 322.620],
  ["M9", 15.840, 312.620],
  ["M9", 12.640, 322.620],
  ["M9", 12.640, 312.620],
  ["M9", 9.440, 322.620],
  ["M9", 9.440, 312.620],
  ["M9", 25.440, 222.620],
  ["M9", 25.440, 212.620],
  ["M9", 22.240, 222.620],
  ["M9", 22.240, 212.620],
  ["M9", 19.040, 222.620],
  ["M9", 19.040, 212.620],
  ["M9", 15.840, 222.620],
  ["M9", 15.840, 212.620],
  ["M9", 12.640, 222.620],
  ["M9", 12.640, 212.620],
  ["M9", 9.440, 222.620],
  ["M9", 9.440, 212.620],
  ["M9", 25.440, 122.620],
  ["M9", 25.440, 112.620],
  ["M9", 22.240, 122.620],
  ["M9", 22.240, 112.620],
  ["M9", 19.040, 122.620],
  ["M9", 19.040, 112.620],
  ["M9", 15.840, 122.620],
  ["M9", 15.840, 112.620],
  ["M9", 12.640, 122.620],
  ["M9", 12.640, 112.620],
  ["M9", 9.440, 122.620],
  ["M9", 9.440, 112.620],
  ["M9", 25.440, 22.620],
  ["M9", 25.440, 12.620],
  ["M9", 22.240, 22.620],
  ["M9", 22.240, 12.620],
  ["M9", 19.040, 22.620],
  ["M9", 19.040, 12.620],
  ["M9", 15.840, 22.620],
  ["M9", 15.840, 12.620],
  ["M9", 12.640, 22.620],
  ["M9", 12.640, 12.620],
  ["M9", 9.440, 22.620],
  ["M9", 9.440, 12.620]
]
VSS = [
  ["M9", 175.440, 417.620],
  ["M9", 175.440, 407.620],
  ["M9", 172.240, 417.620],
  ["M9", 172.240, 407.620],
  ["M9", 169.040, 417.620],
  ["M9", 169.040, 407.620],
  ["M9", 165.840, 417.620],
  ["M9", 165.840, 407.620],
  ["M9", 162.640, 417.620],
  ["M9", 162.640, 407.620],
  ["M9", 159.440, 417.620],
  ["M9", 159.440, 407.620],
  ["M9", 175.440, 317.620],
  ["M9", 175.440, 307.620],
  ["M9", 172.240, 317.620],
  ["M9", 172.240, 307.620],
  ["M9", 169.040, 317.620],
  ["M9", 169.040, 307.620],
  ["M9", 165.840, 317.620],
  ["M9", 165.840, 307.620],
  ["M9", 162.640, 317.620],
  ["M9", 162.640, 307.620],
  ["M9", 159.440, 317.620],
  ["M9", 159.440, 307.620],
  ["M9", 175.440, 217.620],
  ["M9", 175.440, 207.620],
  ["M9", 172.240, 217.620],
  ["M9", 172.240, 207.620],
  ["M9", 169.040, 217.620],
  ["M9", 169.040, 207.620],
  ["M9", 165.840, 217.620],
  ["M9", 165.840, 207.620],
  ["M9", 162.640, 217.620],
  ["M9", 162.640, 207.620],
  ["M9", 159.440, 217.620],
  ["M9", 159.440, 207.620],
  ["M9", 175.440, 117.620],
  ["M9", 175.440, 107.620],
  ["M9", 172.240, 117.620],
  ["M9", 172.240, 107.620],
  ["M9", 169.040, 117.620],
  ["M9", 169.040, 107.620],
  ["M9", 165.840, 117.620],
  ["M9", 165.840, 107.620],
  ["M9", 162.640, 117.620],
  ["M9", 162.640, 107.620],
  ["M9", 159.440, 117.620],
  ["M9", 159.440, 107.620],
  ["M9", 175.440, 17.620],
  ["M9", 175.440, 7.620],
  ["M9", 172.240, 17.620],
  ["M9", 172.240, 7.620],
  ["M9", 169.040, 17.620],
  ["M9", 169.040, 7.620],
  ["M9", 165.840, 17.620],
  ["M9", 165.840, 7.620],
  ["M9", 162.640, 17.620],
  ["M9", 162.640, 7.620],
  ["M9", 159.440, 17.620],
  ["M9", 159.440, 7.620],
  ["M9", 125.440, 367.620],
  ["M9", 125.440, 357.620],
  ["M9", 122.240, 367.620],
  ["M9", 122.240, 357.620],
  ["M9", 119.040, 367.620],
  ["M9", 119.040, 357.620],
  ["M9", 115.840, 367.620],
  ["M9", 115.840, 357.620],
  ["M9", 112.640, 367.620],
  ["M9", 112.640, 357.620],
  ["M9", 109.440, 367.620],
  ["M9", 109.440, 357.620],
  ["M9", 125.440, 267.620],
  ["M9", 125.440, 257.620],
  ["M9", 122.240, 267.620],
  ["M9", 122.240, 257.620],
  ["M9", 119.040, 267.620],
  ["M9", 119.040, 257.620],
  ["M9", 115.840, 267.620],
  ["M9", 115.840, 257.620],
  ["M9", 112.640, 267.620],
  ["M9", 112.640, 257.620],
  ["M9", 109.440, 267.620],
  ["M9", 109.440, 257.620],
  ["M9", 125.440, 167.620],
  ["M9", 125.440, 157.620],
  ["M9", 122.240, 167.620],
  ["M9", 122.240, 157.620],
  ["M9", 119.040, 167.620],
  ["M9", 119.040, 157.620],
  ["M9", 115.840, 167.620],
  ["M9", 115.840, 157.620],
  ["M9", 112.640, 167.620],
  ["M9", 112.640, 157.620],
  ["M9", 109.440, 167.620],
  ["M9", 109.440, 157.620],
  ["M9", 125.440, 67.620],
  ["M9", 125.440, 57.620],
  ["M9", 122.240, 67.620],
  ["M9", 122.240, 57.620],
  ["M9", 119.040, 67.620],
  ["M9", 119.040, 57.620],
  ["M9", 115.840, 67.620],
  ["M9", 115.840, 57.620],
  ["M9", 112.640, 67.620],
  ["M9", 112.640, 57.620],
  ["M9", 109.440, 67.620],
  ["M9", 109.440, 57.620],
  ["M9", 75.440, 517.620],
  ["M9", 75.440, 507.620],
  ["M9", 72.240, 517.620],
  ["M9", 72.240, 507.620],
  ["M9", 69.040, 517.620],
  ["M9", 69.040, 507.620],
  ["M9", 65.840, 517.620],
  ["M9", 65.840, 507.620],
  ["M9", 62.640, 517.620],
  ["M9", 62.640, 507.620],
  ["M9", 59.440, 517.620],
  ["M9", 59.440, 507.620],
  ["M9", 75.440, 417.620],
  ["M9", 75.440, 407.620],
  ["M9", 72.240, 417.620],
  ["M9", 72.240, 407.620],
  ["M9", 69.040, 417.620],
  ["M9", 69.040, 407.620],
  ["M9", 65.840, 417.620],
  ["M9", 65.840, 407.620],
  ["M9", 62.640, 417.620],
  ["M9", 62.640, 407.620],
  ["M9", 59.440, 417.620],
  ["M9", 59.440, 407.620],
  ["M9", 75.440, 317.620],
  ["M9", 75.440, 307.620],
  ["M9", 72.240, 317.620],
  ["M9", 72.240, 307.620],
  ["M9", 69.040, 317.620],
  ["M9", 69.040, 307.620],
  ["M9", 65.840, 317.620],
  ["M9", 65.840, 307.620],
  ["M9", 62.640, 317.620],
  ["M9", 62.640, 307.620],
  ["M9", 59.440, 317.620],
  ["M9", 59.440, 307.620],
  ["M9", 75.440, 217.620],
  ["M9", 75.440, 207.620],
  ["M9", 72.240, 217.620],
  ["M9", 72.240, 207.620],
  ["M9", 69.040, 217.620],
  ["M9", 69.040, 207.620],
  ["M9", 65.840, 217.620],
  ["M9", 65.840, 207.620],
  ["M9", 62.640, 217.620],
  ["M9", 62.640, 207.620],
  ["M9", 59.440, 217.620],
  ["M9", 59.440, 207.620],
  ["M9", 75.440, 117.620],
  ["M9", 75.440, 107.620],
  ["M9", 72.240, 117.620],
  ["M9", 72.240, 107.620],
  ["M9", 69.040, 117.620],
  ["M9", 69.040, 107.620],
  ["M9", 65.840, 117.620],
  ["M9", 65.840, 107.620],
  ["M9", 62.640, 117.620],
  ["M9", 62.640, 107.620],
  ["M9", 59.440, 117.620],
  ["M9", 59.440, 107.620],
  ["M9", 75.440, 17.620],
  ["M9", 75.440, 7.620],
  ["M9", 72.240, 17.620],
  ["M9", 72.240, 7.620],
  ["M9", 69.040, 17.620],
  ["M9", 69.040, 7.620],
  ["M9", 65.840, 17.620],
  ["M9", 65.840, 7.620],
  ["M9", 62.640, 17.620],
  ["M9", 62.640, 7.620],
  ["M9", 59.440, 17.620],
  ["M9", 59.440, 7.620],
  ["M9", 25.440, 467.620],
  ["M9", 25.440, 457.620],
  ["M9", 22.240, 467.620],
  ["M9", 22.240, 457.620],
  ["M9", 19.040, 467.620],
  ["M9", 19.040, 457.620],
  ["M9", 15.840, 467.620],
  ["M9", 15.840, 457.620],
  ["M9", 12.640, 467.620],
  ["M9", 12.640, 457.620],
  ["M9", 9.440, 467.620],
  ["M9", 9.440, 457.620],
  ["M9", 25.440, 367.620],
  ["M9", 25.440, 357.620],
  ["M9", 22.240, 367.620],
  ["M9", 22.240, 357.620],
  ["M9", 19.040, 367.620],
  ["M9", 19.040, 357.620],
  ["M9", 15.840, 367.620],
  ["M9", 15.840, 357.620],
  ["M9", 12.640, 367.620],
  ["M9", 12.640, 357.620],
  ["M9", 9.440, 367.620],
  ["M9", 9.440, 357.620],
  ["M9", 25.440, 267.620],
  ["M9", 25.440, 257.620],
  ["M9", 22.240, 267.620],
  ["M9", 22.240, 257.620],
  ["M9", 19.040, 267.620],
  ["M9", 19.040, 257.620],
  ["M9", 15.840, 267.620],
  ["M9", 15.840, 257.620],
  ["M9", 12.640, 267.620],
  ["M9", 12.640, 257.620],
  ["M9", 9.440, 267.620],
  ["M9", 9.440, 257.620],
  ["M9", 25.440, 167.620],
  ["M9", 25.440, 157.620],
  ["M9", 22.240, 167.620],
  ["M9", 22.240, 157.620],
  ["M9", 19.040, 167.620],
  ["M9", 19.040, 157.620],
  ["M9", 15.840, 167.620],
  ["M9", 15.840, 157.620],
  ["M9", 12.640, 167.620],
  ["M9", 12.640, 157.620],
  ["M9", 9.440, 167.620],
  ["M9", 9.440, 157.620],
  ["M9", 25.440, 67.620],
  ["M9", 25.440, 57.620],
  ["M9", 22.240, 67.620],
  ["M9", 22.240, 57.620],
  ["M9", 19.040, 67.620],
  ["M9", 19.040, 57.620],
  ["M9", 15.840, 67.620],
  ["M9", 15.840, 57.620],
  ["M9", 12.640, 67.620],
  ["M9", 12.640, 57.620],
  ["M9", 9.440, 67.620],
  ["M9", 9.440, 57.620]
]
