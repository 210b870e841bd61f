# Landings of the top's M7 straps on the M6 pins of u_tile_0, in the tile's coordinates.
# Written by flow/tcl/power_sources.tcl from the top's floorplan (make power-sources).
[power.sources]
VDD = [
  ["M6", 55.088, 110.544],
  ["M6", 55.088, 106.224],
  ["M6", 55.088, 101.904],
  ["M6", 55.088, 97.584],
  ["M6", 55.088, 93.264],
  ["M6", 55.088, 88.944],
  ["M6", 55.088, 84.624],
  ["M6", 55.088, 80.304],
  ["M6", 55.088, 75.984],
  ["M6", 55.088, 71.664],
  ["M6", 55.088, 67.344],
  ["M6", 55.088, 63.024],
  ["M6", 55.088, 58.704],
  ["M6", 55.088, 54.384],
  ["M6", 55.088, 50.064],
  ["M6", 55.088, 45.744],
  ["M6", 55.088, 41.424],
  ["M6", 55.088, 37.104],
  ["M6", 55.088, 32.784],
  ["M6", 55.088, 28.464],
  ["M6", 55.088, 24.144],
  ["M6", 55.088, 19.824],
  ["M6", 55.088, 15.504],
  ["M6", 55.088, 11.184],
  ["M6", 55.088, 6.864],
  ["M6", 55.088, 2.544],
  ["M6", 46.448, 110.544],
  ["M6", 46.448, 106.224],
  ["M6", 46.448, 101.904],
  ["M6", 46.448, 97.584],
  ["M6", 46.448, 93.264],
  ["M6", 46.448, 88.944],
  ["M6", 46.448, 84.624],
  ["M6", 46.448, 80.304],
  ["M6", 46.448, 75.984],
  ["M6", 46.448, 71.664],
  ["M6", 46.448, 67.344],
  ["M6", 46.448, 63.024],
  ["M6", 46.448, 58.704],
  ["M6", 46.448, 54.384],
  ["M6", 46.448, 50.064],
  ["M6", 46.448, 45.744],
  ["M6", 46.448, 41.424],
  ["M6", 46.448, 37.104],
  ["M6", 46.448, 32.784],
  ["M6", 46.448, 28.464],
  ["M6", 46.448, 24.144],
  ["M6", 46.448, 19.824],
  ["M6", 46.448, 15.504],
  ["M6", 46.448, 11.184],
  ["M6", 46.448, 6.864],
  ["M6", 46.448, 2.544],
  ["M6", 37.808, 110.544],
  ["M6", 37.808, 106.224],
  ["M6", 37.808, 101.904],
  ["M6", 37.808, 97.584],
  ["M6", 37.808, 93.264],
  ["M6", 37.808, 88.944],
  ["M6", 37.808, 84.624],
  ["M6", 37.808, 80.304],
  ["M6", 37.808, 75.984],
  ["M6", 37.808, 71.664],
  ["M6", 37.808, 67.344],
  ["M6", 37.808, 63.024],
  ["M6", 37.808, 58.704],
  ["M6", 37.808, 54.384],
  ["M6", 37.808, 50.064],
  ["M6", 37.808, 45.744],
  ["M6", 37.808, 41.424],
  ["M6", 37.808, 37.104],
  ["M6", 37.808, 32.784],
  ["M6", 37.808, 28.464],
  ["M6", 37.808, 24.144],
  ["M6", 37.808, 19.824],
  ["M6", 37.808, 15.504],
  ["M6", 37.808, 11.184],
  ["M6", 37.808, 6.864],
  ["M6", 37.808, 2.544],
  ["M6", 29.168, 110.544],
  ["M6", 29.168, 106.224],
  ["M6", 29.168, 101.904],
  ["M6", 29.168, 97.584],
  ["M6", 29.168, 93.264],
  ["M6", 29.168, 88.944],
  ["M6", 29.168, 84.624],
  ["M6", 29.168, 80.304],
  ["M6", 29.168, 75.984],
  ["M6", 29.168, 71.664],
  ["M6", 29.168, 67.344],
  ["M6", 29.168, 63.024],
  ["M6", 29.168, 58.704],
  ["M6", 29.168, 54.384],
  ["M6", 29.168, 50.064],
  ["M6", 29.168, 45.744],
  ["M6", 29.168, 41.424],
  ["M6", 29.168, 37.104],
  ["M6", 29.168, 32.784],
  ["M6", 29.168, 28.464],
  ["M6", 29.168, 24.144],
  ["M6", 29.168, 19.824],
  ["M6", 29.168, 15.504],
  ["M6", 29.168, 11.184],
  ["M6", 29.168, 6.864],
  ["M6", 29.168, 2.544],
  ["M6", 20.528, 110.544],
  ["M6", 20.528, 106.224],
  ["M6", 20.528, 101.904],
  ["M6", 20.528, 97.584],
  ["M6", 20.528, 93.264],
  ["M6", 20.528, 88.944],
  ["M6", 20.528, 84.624],
  ["M6", 20.528, 80.304],
  ["M6", 20.528, 75.984],
  ["M6", 20.528, 71.664],
  ["M6", 20.528, 67.344],
  ["M6", 20.528, 63.024],
  ["M6", 20.528, 58.704],
  ["M6", 20.528, 54.384],
  ["M6", 20.528, 50.064],
  ["M6", 20.528, 45.744],
  ["M6", 20.528, 41.424],
  ["M6", 20.528, 37.104],
  ["M6", 20.528, 32.784],
  ["M6", 20.528, 28.464],
  ["M6", 20.528, 24.144],
  ["M6", 20.528, 19.824],
  ["M6", 20.528, 15.504],
  ["M6", 20.528, 11.184],
  ["M6", 20.528, 6.864],
  ["M6", 20.528, 2.544],
  ["M6", 11.888, 110.544],
  ["M6", 11.888, 106.224],
  ["M6", 11.888, 101.904],
  ["M6", 11.888, 97.584],
  ["M6", 11.888, 93.264],
  ["M6", 11.888, 88.944],
  ["M6", 11.888, 84.624],
  ["M6", 11.888, 80.304],
  ["M6", 11.888, 75.984],
  ["M6", 11.888, 71.664],
  ["M6", 11.888, 67.344],
  ["M6", 11.888, 63.024],
  ["M6", 11.888, 58.704],
  ["M6", 11.888, 54.384],
  ["M6", 11.888, 50.064],
  ["M6", 11.888, 45.744],
  ["M6", 11.888, 41.424],
  ["M6", 11.888, 37.104],
  ["M6", 11.888, 32.784],
  ["M6", 11.888, 28.464],
  ["M6", 11.888, 24.144],
  ["M6", 11.888, 19.824],
  ["M6", 11.888, 15.504],
  ["M6", 11.888, 11.184],
  ["M6", 11.888, 6.864],
  ["M6", 11.888, 2.544],
  ["M6", 3.248, 110.544],
  ["M6", 3.248, 106.224],
  ["M6", 3.248, 101.904],
  ["M6", 3.248, 97.584],
  ["M6", 3.248, 93.264],
  ["M6", 3.248, 88.944],
  ["M6", 3.248, 84.624],
  ["M6", 3.248, 80.304],
  ["M6", 3.248, 75.984],
  ["M6", 3.248, 71.664],
  ["M6", 3.248, 67.344],
  ["M6", 3.248, 63.024],
  ["M6", 3.248, 58.704],
  ["M6", 3.248, 54.384],
  ["M6", 3.248, 50.064],
  ["M6", 3.248, 45.744],
  ["M6", 3.248, 41.424],
  ["M6", 3.248, 37.104],
  ["M6", 3.248, 32.784],
  ["M6", 3.248, 28.464],
  ["M6", 3.248, 24.144],
  ["M6", 3.248, 19.824],
  ["M6", 3.248, 15.504],
  ["M6", 3.248, 11.184],
  ["M6", 3.248, 6.864],
  ["M6", 3.248, 2.544]
]
VSS = [
  ["M6", 54.000, 110.160],
  ["M6", 54.000, 105.840],
  ["M6", 54.000, 101.520],
  ["M6", 54.000, 97.200],
  ["M6", 54.000, 92.880],
  ["M6", 54.000, 88.560],
  ["M6", 54.000, 84.240],
  ["M6", 54.000, 79.920],
  ["M6", 54.000, 75.600],
  ["M6", 54.000, 71.280],
  ["M6", 54.000, 66.960],
  ["M6", 54.000, 62.640],
  ["M6", 54.000, 58.320],
  ["M6", 54.000, 54.000],
  ["M6", 54.000, 49.680],
  ["M6", 54.000, 45.360],
  ["M6", 54.000, 41.040],
  ["M6", 54.000, 36.720],
  ["M6", 54.000, 32.400],
  ["M6", 54.000, 28.080],
  ["M6", 54.000, 23.760],
  ["M6", 54.000, 19.440],
  ["M6", 54.000, 15.120],
  ["M6", 54.000, 10.800],
  ["M6", 54.000, 6.480],
  ["M6", 54.000, 2.160],
  ["M6", 45.360, 110.160],
  ["M6", 45.360, 105.840],
  ["M6", 45.360, 101.520],
  ["M6", 45.360, 97.200],
  ["M6", 45.360, 92.880],
  ["M6", 45.360, 88.560],
  ["M6", 45.360, 84.240],
  ["M6", 45.360, 79.920],
  ["M6", 45.360, 75.600],
  ["M6", 45.360, 71.280],
  ["M6", 45.360, 66.960],
  ["M6", 45.360, 62.640],
  ["M6", 45.360, 58.320],
  ["M6", 45.360, 54.000],
  ["M6", 45.360, 49.680],
  ["M6", 45.360, 45.360],
  ["M6", 45.360, 41.040],
  ["M6", 45.360, 36.720],
  ["M6", 45.360, 32.400],
  ["M6", 45.360, 28.080],
  ["M6", 45.360, 23.760],
  ["M6", 45.360, 19.440],
  ["M6", 45.360, 15.120],
  ["M6", 45.360, 10.800],
  ["M6", 45.360, 6.480],
  ["M6", 45.360, 2.160],
  ["M6", 36.720, 110.160],
  ["M6", 36.720, 105.840],
  ["M6", 36.720, 101.520],
  ["M6", 36.720, 97.200],
  ["M6", 36.720, 92.880],
  ["M6", 36.720, 88.560],
  ["M6", 36.720, 84.240],
  ["M6", 36.720, 79.920],
  ["M6", 36.720, 75.600],
  ["M6", 36.720, 71.280],
  ["M6", 36.720, 66.960],
  ["M6", 36.720, 62.640],
  ["M6", 36.720, 58.320],
  ["M6", 36.720, 54.000],
  ["M6", 36.720, 49.680],
  ["M6", 36.720, 45.360],
  ["M6", 36.720, 41.040],
  ["M6", 36.720, 36.720],
  ["M6", 36.720, 32.400],
  ["M6", 36.720, 28.080],
  ["M6", 36.720, 23.760],
  ["M6", 36.720, 19.440],
  ["M6", 36.720, 15.120],
  ["M6", 36.720, 10.800],
  ["M6", 36.720, 6.480],
  ["M6", 36.720, 2.160],
  ["M6", 28.080, 110.160],
  ["M6", 28.080, 105.840],
  ["M6", 28.080, 101.520],
  ["M6", 28.080, 97.200],
  ["M6", 28.080, 92.880],
  ["M6", 28.080, 88.560],
  ["M6", 28.080, 84.240],
  ["M6", 28.080, 79.920],
  ["M6", 28.080, 75.600],
  ["M6", 28.080, 71.280],
  ["M6", 28.080, 66.960],
  ["M6", 28.080, 62.640],
  ["M6", 28.080, 58.320],
  ["M6", 28.080, 54.000],
  ["M6", 28.080, 49.680],
  ["M6", 28.080, 45.360],
  ["M6", 28.080, 41.040],
  ["M6", 28.080, 36.720],
  ["M6", 28.080, 32.400],
  ["M6", 28.080, 28.080],
  ["M6", 28.080, 23.760],
  ["M6", 28.080, 19.440],
  ["M6", 28.080, 15.120],
  ["M6", 28.080, 10.800],
  ["M6", 28.080, 6.480],
  ["M6", 28.080, 2.160],
  ["M6", 19.440, 110.160],
  ["M6", 19.440, 105.840],
  ["M6", 19.440, 101.520],
  ["M6", 19.440, 97.200],
  ["M6", 19.440, 92.880],
  ["M6", 19.440, 88.560],
  ["M6", 19.440, 84.240],
  ["M6", 19.440, 79.920],
  ["M6", 19.440, 75.600],
  ["M6", 19.440, 71.280],
  ["M6", 19.440, 66.960],
  ["M6", 19.440, 62.640],
  ["M6", 19.440, 58.320],
  ["M6", 19.440, 54.000],
  ["M6", 19.440, 49.680],
  ["M6", 19.440, 45.360],
  ["M6", 19.440, 41.040],
  ["M6", 19.440, 36.720],
  ["M6", 19.440, 32.400],
  ["M6", 19.440, 28.080],
  ["M6", 19.440, 23.760],
  ["M6", 19.440, 19.440],
  ["M6", 19.440, 15.120],
  ["M6", 19.440, 10.800],
  ["M6", 19.440, 6.480],
  ["M6", 19.440, 2.160],
  ["M6", 10.800, 110.160],
  ["M6", 10.800, 105.840],
  ["M6", 10.800, 101.520],
  ["M6", 10.800, 97.200],
  ["M6", 10.800, 92.880],
  ["M6", 10.800, 88.560],
  ["M6", 10.800, 84.240],
  ["M6", 10.800, 79.920],
  ["M6", 10.800, 75.600],
  ["M6", 10.800, 71.280],
  ["M6", 10.800, 66.960],
  ["M6", 10.800, 62.640],
  ["M6", 10.800, 58.320],
  ["M6", 10.800, 54.000],
  ["M6", 10.800, 49.680],
  ["M6", 10.800, 45.360],
  ["M6", 10.800, 41.040],
  ["M6", 10.800, 36.720],
  ["M6", 10.800, 32.400],
  ["M6", 10.800, 28.080],
  ["M6", 10.800, 23.760],
  ["M6", 10.800, 19.440],
  ["M6", 10.800, 15.120],
  ["M6", 10.800, 10.800],
  ["M6", 10.800, 6.480],
  ["M6", 10.800, 2.160],
  ["M6", 2.160, 110.160],
  ["M6", 2.160, 105.840],
  ["M6", 2.160, 101.520],
  ["M6", 2.160, 97.200],
  ["M6", 2.160, 92.880],
  ["M6", 2.160, 88.560],
  ["M6", 2.160, 84.240],
  ["M6", 2.160, 79.920],
  ["M6", 2.160, 75.600],
  ["M6", 2.160, 71.280],
  ["M6", 2.160, 66.960],
  ["M6", 2.160, 62.640],
  ["M6", 2.160, 58.320],
  ["M6", 2.160, 54.000],
  ["M6", 2.160, 49.680],
  ["M6", 2.160, 45.360],
  ["M6", 2.160, 41.040],
  ["M6", 2.160, 36.720],
  ["M6", 2.160, 32.400],
  ["M6", 2.160, 28.080],
  ["M6", 2.160, 23.760],
  ["M6", 2.160, 19.440],
  ["M6", 2.160, 15.120],
  ["M6", 2.160, 10.800],
  ["M6", 2.160, 6.480],
  ["M6", 2.160, 2.160]
]
