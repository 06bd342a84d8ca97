# written by flow/pdn.tcl: the chip's feed points on the m7 straps
[power]
sources.VDD = [
  ["M7", 9.888, 12.160],
  ["M7", 9.888, 52.160],
  ["M7", 9.888, 92.160],
  ["M7", 9.888, 132.160],
  ["M7", 49.888, 12.160],
  ["M7", 49.888, 52.160],
  ["M7", 49.888, 92.160],
  ["M7", 49.888, 132.160],
  ["M7", 89.888, 12.160],
  ["M7", 89.888, 52.160],
  ["M7", 89.888, 92.160],
  ["M7", 89.888, 132.160],
  ["M7", 129.888, 12.160],
  ["M7", 129.888, 52.160],
  ["M7", 129.888, 92.160],
  ["M7", 129.888, 132.160],
  ["M7", 169.888, 12.160],
  ["M7", 169.888, 52.160],
  ["M7", 169.888, 92.160],
  ["M7", 169.888, 132.160],
  ["M7", 209.888, 12.160],
  ["M7", 209.888, 52.160],
  ["M7", 209.888, 92.160],
  ["M7", 209.888, 132.160],
  ["M7", 249.888, 12.160],
  ["M7", 249.888, 52.160],
  ["M7", 249.888, 92.160],
  ["M7", 249.888, 132.160],
]
sources.VSS = [
  ["M7", 29.888, 32.160],
  ["M7", 29.888, 72.160],
  ["M7", 29.888, 112.160],
  ["M7", 29.888, 152.160],
  ["M7", 69.888, 32.160],
  ["M7", 69.888, 72.160],
  ["M7", 69.888, 112.160],
  ["M7", 69.888, 152.160],
  ["M7", 109.888, 32.160],
  ["M7", 109.888, 72.160],
  ["M7", 109.888, 112.160],
  ["M7", 109.888, 152.160],
  ["M7", 149.888, 32.160],
  ["M7", 149.888, 72.160],
  ["M7", 149.888, 112.160],
  ["M7", 149.888, 152.160],
  ["M7", 189.888, 32.160],
  ["M7", 189.888, 72.160],
  ["M7", 189.888, 112.160],
  ["M7", 189.888, 152.160],
  ["M7", 229.888, 32.160],
  ["M7", 229.888, 72.160],
  ["M7", 229.888, 112.160],
  ["M7", 229.888, 152.160],
]
