# Supply feed points of the top, on its M9 straps at the chip grid's 40 um pitch
# Written by scripts/power_sources.py from the routed top's DEF; do not edit

[power]
sources.VDD = [
  ["M9", 13.416, 13.470],
  ["M9", 13.416, 53.470],
  ["M9", 13.416, 93.470],
  ["M9", 13.416, 133.470],
  ["M9", 13.416, 173.470],
  ["M9", 13.416, 213.470],
  ["M9", 53.416, 13.470],
  ["M9", 53.416, 53.470],
  ["M9", 53.416, 93.470],
  ["M9", 53.416, 133.470],
  ["M9", 53.416, 173.470],
  ["M9", 53.416, 213.470],
  ["M9", 93.416, 13.470],
  ["M9", 93.416, 53.470],
  ["M9", 93.416, 93.470],
  ["M9", 93.416, 133.470],
  ["M9", 93.416, 173.470],
  ["M9", 93.416, 213.470],
  ["M9", 133.416, 13.470],
  ["M9", 133.416, 53.470],
  ["M9", 133.416, 93.470],
  ["M9", 133.416, 133.470],
  ["M9", 133.416, 173.470],
  ["M9", 133.416, 213.470],
  ["M9", 173.416, 13.470],
  ["M9", 173.416, 53.470],
  ["M9", 173.416, 93.470],
  ["M9", 173.416, 133.470],
  ["M9", 173.416, 173.470],
  ["M9", 173.416, 213.470],
  ["M9", 213.416, 13.470],
  ["M9", 213.416, 53.470],
  ["M9", 213.416, 93.470],
  ["M9", 213.416, 133.470],
  ["M9", 213.416, 173.470],
  ["M9", 213.416, 213.470],
  ["M9", 253.416, 13.470],
  ["M9", 253.416, 53.470],
  ["M9", 253.416, 93.470],
  ["M9", 253.416, 133.470],
  ["M9", 253.416, 173.470],
  ["M9", 253.416, 213.470],
  ["M9", 293.416, 13.470],
  ["M9", 293.416, 53.470],
  ["M9", 293.416, 93.470],
  ["M9", 293.416, 133.470],
  ["M9", 293.416, 173.470],
  ["M9", 293.416, 213.470],
  ["M9", 333.416, 13.470],
  ["M9", 333.416, 53.470],
  ["M9", 333.416, 93.470],
  ["M9", 333.416, 133.470],
  ["M9", 333.416, 173.470],
  ["M9", 333.416, 213.470],
  ["M9", 373.416, 13.470],
  ["M9", 373.416, 53.470],
  ["M9", 373.416, 93.470],
  ["M9", 373.416, 133.470],
  ["M9", 373.416, 173.470],
  ["M9", 373.416, 213.470],
  ["M9", 413.416, 13.470],
  ["M9", 413.416, 53.470],
  ["M9", 413.416, 93.470],
  ["M9", 413.416, 133.470],
  ["M9", 413.416, 173.470],
  ["M9", 413.416, 213.470],
  ["M9", 453.416, 13.470],
  ["M9", 453.416, 53.470],
  ["M9", 453.416, 93.470],
  ["M9", 453.416, 133.470],
  ["M9", 453.416, 173.470],
  ["M9", 453.416, 213.470],
  ["M9", 493.416, 13.470],
  ["M9", 493.416, 53.470],
  ["M9", 493.416, 93.470],
  ["M9", 493.416, 133.470],
  ["M9", 493.416, 173.470],
  ["M9", 493.416, 213.470],
]
sources.VSS = [
  ["M9", 10.216, 10.270],
  ["M9", 10.216, 50.270],
  ["M9", 10.216, 90.270],
  ["M9", 10.216, 130.270],
  ["M9", 10.216, 170.270],
  ["M9", 10.216, 210.270],
  ["M9", 10.216, 250.270],
  ["M9", 50.216, 10.270],
  ["M9", 50.216, 50.270],
  ["M9", 50.216, 90.270],
  ["M9", 50.216, 130.270],
  ["M9", 50.216, 170.270],
  ["M9", 50.216, 210.270],
  ["M9", 50.216, 250.270],
  ["M9", 90.216, 10.270],
  ["M9", 90.216, 50.270],
  ["M9", 90.216, 90.270],
  ["M9", 90.216, 130.270],
  ["M9", 90.216, 170.270],
  ["M9", 90.216, 210.270],
  ["M9", 90.216, 250.270],
  ["M9", 130.216, 10.270],
  ["M9", 130.216, 50.270],
  ["M9", 130.216, 90.270],
  ["M9", 130.216, 130.270],
  ["M9", 130.216, 170.270],
  ["M9", 130.216, 210.270],
  ["M9", 130.216, 250.270],
  ["M9", 170.216, 10.270],
  ["M9", 170.216, 50.270],
  ["M9", 170.216, 90.270],
  ["M9", 170.216, 130.270],
  ["M9", 170.216, 170.270],
  ["M9", 170.216, 210.270],
  ["M9", 170.216, 250.270],
  ["M9", 210.216, 10.270],
  ["M9", 210.216, 50.270],
  ["M9", 210.216, 90.270],
  ["M9", 210.216, 130.270],
  ["M9", 210.216, 170.270],
  ["M9", 210.216, 210.270],
  ["M9", 210.216, 250.270],
  ["M9", 250.216, 10.270],
  ["M9", 250.216, 50.270],
  ["M9", 250.216, 90.270],
  ["M9", 250.216, 130.270],
  ["M9", 250.216, 170.270],
  ["M9", 250.216, 210.270],
  ["M9", 250.216, 250.270],
  ["M9", 290.216, 10.270],
  ["M9", 290.216, 50.270],
  ["M9", 290.216, 90.270],
  ["M9", 290.216, 130.270],
  ["M9", 290.216, 170.270],
  ["M9", 290.216, 210.270],
  ["M9", 290.216, 250.270],
  ["M9", 330.216, 10.270],
  ["M9", 330.216, 50.270],
  ["M9", 330.216, 90.270],
  ["M9", 330.216, 130.270],
  ["M9", 330.216, 170.270],
  ["M9", 330.216, 210.270],
  ["M9", 330.216, 250.270],
  ["M9", 370.216, 10.270],
  ["M9", 370.216, 50.270],
  ["M9", 370.216, 90.270],
  ["M9", 370.216, 130.270],
  ["M9", 370.216, 170.270],
  ["M9", 370.216, 210.270],
  ["M9", 370.216, 250.270],
  ["M9", 410.216, 10.270],
  ["M9", 410.216, 50.270],
  ["M9", 410.216, 90.270],
  ["M9", 410.216, 130.270],
  ["M9", 410.216, 170.270],
  ["M9", 410.216, 210.270],
  ["M9", 410.216, 250.270],
  ["M9", 450.216, 10.270],
  ["M9", 450.216, 50.270],
  ["M9", 450.216, 90.270],
  ["M9", 450.216, 130.270],
  ["M9", 450.216, 170.270],
  ["M9", 450.216, 210.270],
  ["M9", 450.216, 250.270],
  ["M9", 490.216, 10.270],
  ["M9", 490.216, 50.270],
  ["M9", 490.216, 90.270],
  ["M9", 490.216, 130.270],
  ["M9", 490.216, 170.270],
  ["M9", 490.216, 210.270],
  ["M9", 490.216, 250.270],
]
