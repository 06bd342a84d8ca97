# written by flow/pdn.tcl: the chip's feed points on the m7 straps
[power]
sources.VDD = [
  ["M7", 9.888, 4.160],
  ["M7", 9.888, 44.160],
  ["M7", 9.888, 84.160],
  ["M7", 9.888, 124.160],
  ["M7", 9.888, 164.160],
  ["M7", 49.888, 4.160],
  ["M7", 49.888, 44.160],
  ["M7", 49.888, 84.160],
  ["M7", 49.888, 124.160],
  ["M7", 49.888, 164.160],
  ["M7", 89.888, 4.160],
  ["M7", 89.888, 44.160],
  ["M7", 89.888, 84.160],
  ["M7", 89.888, 124.160],
  ["M7", 89.888, 164.160],
  ["M7", 129.888, 4.160],
  ["M7", 129.888, 44.160],
  ["M7", 129.888, 84.160],
  ["M7", 129.888, 124.160],
  ["M7", 129.888, 164.160],
  ["M7", 169.888, 4.160],
  ["M7", 169.888, 44.160],
  ["M7", 169.888, 84.160],
  ["M7", 169.888, 124.160],
  ["M7", 169.888, 164.160],
  ["M7", 209.888, 4.160],
  ["M7", 209.888, 44.160],
  ["M7", 209.888, 84.160],
  ["M7", 209.888, 124.160],
  ["M7", 209.888, 164.160],
  ["M7", 249.888, 4.160],
  ["M7", 249.888, 44.160],
  ["M7", 249.888, 84.160],
  ["M7", 249.888, 124.160],
  ["M7", 249.888, 164.160],
]
sources.VSS = [
  ["M7", 13.888, 8.160],
  ["M7", 13.888, 48.160],
  ["M7", 13.888, 88.160],
  ["M7", 13.888, 128.160],
  ["M7", 13.888, 168.160],
  ["M7", 53.888, 8.160],
  ["M7", 53.888, 48.160],
  ["M7", 53.888, 88.160],
  ["M7", 53.888, 128.160],
  ["M7", 53.888, 168.160],
  ["M7", 93.888, 8.160],
  ["M7", 93.888, 48.160],
  ["M7", 93.888, 88.160],
  ["M7", 93.888, 128.160],
  ["M7", 93.888, 168.160],
  ["M7", 133.888, 8.160],
  ["M7", 133.888, 48.160],
  ["M7", 133.888, 88.160],
  ["M7", 133.888, 128.160],
  ["M7", 133.888, 168.160],
  ["M7", 173.888, 8.160],
  ["M7", 173.888, 48.160],
  ["M7", 173.888, 88.160],
  ["M7", 173.888, 128.160],
  ["M7", 173.888, 168.160],
  ["M7", 213.888, 8.160],
  ["M7", 213.888, 48.160],
  ["M7", 213.888, 88.160],
  ["M7", 213.888, 128.160],
  ["M7", 213.888, 168.160],
  ["M7", 253.888, 8.160],
  ["M7", 253.888, 48.160],
  ["M7", 253.888, 88.160],
  ["M7", 253.888, 128.160],
  ["M7", 253.888, 168.160],
]
