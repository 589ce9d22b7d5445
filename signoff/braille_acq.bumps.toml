# Written by flow/braille_acq/bumps.tcl: the M9 strap points under each supply bump
[power]
# 28 VDD bumps
sources.VDD = [
  ["M9", 25.598, 23.515],
  ["M9", 25.598, 28.515],
  ["M9", 25.598, 33.515],
  ["M9", 25.598, 38.515],
  ["M9", 25.598, 43.515],
  ["M9", 19.348, 23.515],
  ["M9", 19.348, 28.515],
  ["M9", 19.348, 33.515],
  ["M9", 19.348, 38.515],
  ["M9", 19.348, 43.515],
  ["M9", 13.098, 23.515],
  ["M9", 13.098, 28.515],
  ["M9", 13.098, 33.515],
  ["M9", 13.098, 38.515],
  ["M9", 13.098, 43.515],
  ["M9", 6.848, 23.515],
  ["M9", 6.848, 28.515],
  ["M9", 6.848, 33.515],
  ["M9", 6.848, 38.515],
  ["M9", 6.848, 43.515],
  ["M9", 25.598, 123.515],
  ["M9", 25.598, 128.515],
  ["M9", 25.598, 133.515],
  ["M9", 25.598, 138.515],
  ["M9", 25.598, 143.515],
  ["M9", 19.348, 123.515],
  ["M9", 19.348, 128.515],
  ["M9", 19.348, 133.515],
  ["M9", 19.348, 138.515],
  ["M9", 19.348, 143.515],
  ["M9", 13.098, 123.515],
  ["M9", 13.098, 128.515],
  ["M9", 13.098, 133.515],
  ["M9", 13.098, 138.515],
  ["M9", 13.098, 143.515],
  ["M9", 6.848, 123.515],
  ["M9", 6.848, 128.515],
  ["M9", 6.848, 133.515],
  ["M9", 6.848, 138.515],
  ["M9", 6.848, 143.515],
  ["M9", 25.598, 223.515],
  ["M9", 25.598, 228.515],
  ["M9", 25.598, 233.515],
  ["M9", 25.598, 238.515],
  ["M9", 25.598, 243.515],
  ["M9", 19.348, 223.515],
  ["M9", 19.348, 228.515],
  ["M9", 19.348, 233.515],
  ["M9", 19.348, 238.515],
  ["M9", 19.348, 243.515],
  ["M9", 13.098, 223.515],
  ["M9", 13.098, 228.515],
  ["M9", 13.098, 233.515],
  ["M9", 13.098, 238.515],
  ["M9", 13.098, 243.515],
  ["M9", 6.848, 223.515],
  ["M9", 6.848, 228.515],
  ["M9", 6.848, 233.515],
  ["M9", 6.848, 238.515],
  ["M9", 6.848, 243.515],
  ["M9", 75.598, 73.515],
  ["M9", 75.598, 78.515],
  ["M9", 75.598, 83.515],
  ["M9", 75.598, 88.515],
  ["M9", 75.598, 93.515],
  ["M9", 69.348, 73.515],
  ["M9", 69.348, 78.515],
  ["M9", 69.348, 83.515],
  ["M9", 69.348, 88.515],
  ["M9", 69.348, 93.515],
  ["M9", 63.098, 73.515],
  ["M9", 63.098, 78.515],
  ["M9", 63.098, 83.515],
  ["M9", 63.098, 88.515],
  ["M9", 63.098, 93.515],
  ["M9", 56.848, 73.515],
  ["M9", 56.848, 78.515],
  ["M9", 56.848, 83.515],
  ["M9", 56.848, 88.515],
  ["M9", 56.848, 93.515],
  ["M9", 75.598, 173.515],
  ["M9", 75.598, 178.515],
  ["M9", 75.598, 183.515],
  ["M9", 75.598, 188.515],
  ["M9", 75.598, 193.515],
  ["M9", 69.348, 173.515],
  ["M9", 69.348, 178.515],
  ["M9", 69.348, 183.515],
  ["M9", 69.348, 188.515],
  ["M9", 69.348, 193.515],
  ["M9", 63.098, 173.515],
  ["M9", 63.098, 178.515],
  ["M9", 63.098, 183.515],
  ["M9", 63.098, 188.515],
  ["M9", 63.098, 193.515],
  ["M9", 56.848, 173.515],
  ["M9", 56.848, 178.515],
  ["M9", 56.848, 183.515],
  ["M9", 56.848, 188.515],
  ["M9", 56.848, 193.515],
  ["M9", 125.598, 23.515],
  ["M9", 125.598, 28.515],
  ["M9", 125.598, 33.515],
  ["M9", 125.598, 38.515],
  ["M9", 125.598, 43.515],
  ["M9", 119.348, 23.515],
  ["M9", 119.348, 28.515],
  ["M9", 119.348, 33.515],
  ["M9", 119.348, 38.515],
  ["M9", 119.348, 43.515],
  ["M9", 113.098, 23.515],
  ["M9", 113.098, 28.515],
  ["M9", 113.098, 33.515],
  ["M9", 113.098, 38.515],
  ["M9", 113.098, 43.515],
  ["M9", 106.848, 23.515],
  ["M9", 106.848, 28.515],
  ["M9", 106.848, 33.515],
  ["M9", 106.848, 38.515],
  ["M9", 106.848, 43.515],
  ["M9", 125.598, 123.515],
  ["M9", 125.598, 128.515],
  ["M9", 125.598, 133.515],
  ["M9", 125.598, 138.515],
  ["M9", 125.598, 143.515],
  ["M9", 119.348, 123.515],
  ["M9", 119.348, 128.515],
  ["M9", 119.348, 133.515],
  ["M9", 119.348, 138.515],
  ["M9", 119.348, 143.515],
  ["M9", 113.098, 123.515],
  ["M9", 113.098, 128.515],
  ["M9", 113.098, 133.515],
  ["M9", 113.098, 138.515],
  ["M9", 113.098, 143.515],
  ["M9", 106.848, 123.515],
  ["M9", 106.848, 128.515],
  ["M9", 106.848, 133.515],
  ["M9", 106.848, 138.515],
  ["M9", 106.848, 143.515],
  ["M9", 125.598, 223.515],
  ["M9", 125.598, 228.515],
  ["M9", 125.598, 233.515],
  ["M9", 125.598, 238.515],
  ["M9", 125.598, 243.515],
  ["M9", 119.348, 223.515],
  ["M9", 119.348, 228.515],
  ["M9", 119.348, 233.515],
  ["M9", 119.348, 238.515],
  ["M9", 119.348, 243.515],
  ["M9", 113.098, 223.515],
  ["M9", 113.098, 228.515],
  ["M9", 113.098, 233.515],
  ["M9", 113.098, 238.515],
  ["M9", 113.098, 243.515],
  ["M9", 106.848, 223.515],
  ["M9", 106.848, 228.515],
  ["M9", 106.848, 233.515],
  ["M9", 106.848, 238.515],
  ["M9", 106.848, 243.515],
  ["M9", 175.598, 73.515],
  ["M9", 175.598, 78.515],
  ["M9", 175.598, 83.515],
  ["M9", 175.598, 88.515],
  ["M9", 175.598, 93.515],
  ["M9", 169.348, 73.515],
  ["M9", 169.348, 78.515],
  ["M9", 169.348, 83.515],
  ["M9", 169.348, 88.515],
  ["M9", 169.348, 93.515],
  ["M9", 163.098, 73.515],
  ["M9", 163.098, 78.515],
  ["M9", 163.098, 83.515],
  ["M9", 163.098, 88.515],
  ["M9", 163.098, 93.515],
  ["M9", 156.848, 73.515],
  ["M9", 156.848, 78.515],
  ["M9", 156.848, 83.515],
  ["M9", 156.848, 88.515],
  ["M9", 156.848, 93.515],
  ["M9", 175.598, 173.515],
  ["M9", 175.598, 178.515],
  ["M9", 175.598, 183.515],
  ["M9", 175.598, 188.515],
  ["M9", 175.598, 193.515],
  ["M9", 169.348, 173.515],
  ["M9", 169.348, 178.515],
  ["M9", 169.348, 183.515],
  ["M9", 169.348, 188.515],
  ["M9", 169.348, 193.515],
  ["M9", 163.098, 173.515],
  ["M9", 163.098, 178.515],
  ["M9", 163.098, 183.515],
  ["M9", 163.098, 188.515],
  ["M9", 163.098, 193.515],
  ["M9", 156.848, 173.515],
  ["M9", 156.848, 178.515],
  ["M9", 156.848, 183.515],
  ["M9", 156.848, 188.515],
  ["M9", 156.848, 193.515],
  ["M9", 225.598, 23.515],
  ["M9", 225.598, 28.515],
  ["M9", 225.598, 33.515],
  ["M9", 225.598, 38.515],
  ["M9", 225.598, 43.515],
  ["M9", 219.348, 23.515],
  ["M9", 219.348, 28.515],
  ["M9", 219.348, 33.515],
  ["M9", 219.348, 38.515],
  ["M9", 219.348, 43.515],
  ["M9", 213.098, 23.515],
  ["M9", 213.098, 28.515],
  ["M9", 213.098, 33.515],
  ["M9", 213.098, 38.515],
  ["M9", 213.098, 43.515],
  ["M9", 206.848, 23.515],
  ["M9", 206.848, 28.515],
  ["M9", 206.848, 33.515],
  ["M9", 206.848, 38.515],
  ["M9", 206.848, 43.515],
  ["M9", 225.598, 123.515],
  ["M9", 225.598, 128.515],
  ["M9", 225.598, 133.515],
  ["M9", 225.598, 138.515],
  ["M9", 225.598, 143.515],
  ["M9", 219.348, 123.515],
  ["M9", 219.348, 128.515],
  ["M9", 219.348, 133.515],
  ["M9", 219.348, 138.515],
  ["M9", 219.348, 143.515],
  ["M9", 213.098, 123.515],
  ["M9", 213.098, 128.515],
  ["M9", 213.098, 133.515],
  ["M9", 213.098, 138.515],
  ["M9", 213.098, 143.515],
  ["M9", 206.848, 123.515],
  ["M9", 206.848, 128.515],
  ["M9", 206.848, 133.515],
  ["M9", 206.848, 138.515],
  ["M9", 206.848, 143.515],
  ["M9", 225.598, 223.515],
  ["M9", 225.598, 228.515],
  ["M9", 225.598, 233.515],
  ["M9", 225.598, 238.515],
  ["M9", 225.598, 243.515],
  ["M9", 219.348, 223.515],
  ["M9", 219.348, 228.515],
  ["M9", 219.348, 233.515],
  ["M9", 219.348, 238.515],
  ["M9", 219.348, 243.515],
  ["M9", 213.098, 223.515],
  ["M9", 213.098, 228.515],
  ["M9", 213.098, 233.515],
  ["M9", 213.098, 238.515],
  ["M9", 213.098, 243.515],
  ["M9", 206.848, 223.515],
  ["M9", 206.848, 228.515],
  ["M9", 206.848, 233.515],
  ["M9", 206.848, 238.515],
  ["M9", 206.848, 243.515],
  ["M9", 275.598, 73.515],
  ["M9", 275.598, 78.515],
  ["M9", 275.598, 83.515],
  ["M9", 275.598, 88.515],
  ["M9", 275.598, 93.515],
  ["M9", 269.348, 73.515],
  ["M9", 269.348, 78.515],
  ["M9", 269.348, 83.515],
  ["M9", 269.348, 88.515],
  ["M9", 269.348, 93.515],
  ["M9", 263.098, 73.515],
  ["M9", 263.098, 78.515],
  ["M9", 263.098, 83.515],
  ["M9", 263.098, 88.515],
  ["M9", 263.098, 93.515],
  ["M9", 256.848, 73.515],
  ["M9", 256.848, 78.515],
  ["M9", 256.848, 83.515],
  ["M9", 256.848, 88.515],
  ["M9", 256.848, 93.515],
  ["M9", 275.598, 173.515],
  ["M9", 275.598, 178.515],
  ["M9", 275.598, 183.515],
  ["M9", 275.598, 188.515],
  ["M9", 275.598, 193.515],
  ["M9", 269.348, 173.515],
  ["M9", 269.348, 178.515],
  ["M9", 269.348, 183.515],
  ["M9", 269.348, 188.515],
  ["M9", 269.348, 193.515],
  ["M9", 263.098, 173.515],
  ["M9", 263.098, 178.515],
  ["M9", 263.098, 183.515],
  ["M9", 263.098, 188.515],
  ["M9", 263.098, 193.515],
  ["M9", 256.848, 173.515],
  ["M9", 256.848, 178.515],
  ["M9", 256.848, 183.515],
  ["M9", 256.848, 188.515],
  ["M9", 256.848, 193.515],
  ["M9", 325.598, 23.515],
  ["M9", 325.598, 28.515],
  ["M9", 325.598, 33.515],
  ["M9", 325.598, 38.515],
  ["M9", 325.598, 43.515],
  ["M9", 319.348, 23.515],
  ["M9", 319.348, 28.515],
  ["M9", 319.348, 33.515],
  ["M9", 319.348, 38.515],
  ["M9", 319.348, 43.515],
  ["M9", 313.098, 23.515],
  ["M9", 313.098, 28.515],
  ["M9", 313.098, 33.515],
  ["M9", 313.098, 38.515],
  ["M9", 313.098, 43.515],
  ["M9", 306.848, 23.515],
  ["M9", 306.848, 28.515],
  ["M9", 306.848, 33.515],
  ["M9", 306.848, 38.515],
  ["M9", 306.848, 43.515],
  ["M9", 325.598, 123.515],
  ["M9", 325.598, 128.515],
  ["M9", 325.598, 133.515],
  ["M9", 325.598, 138.515],
  ["M9", 325.598, 143.515],
  ["M9", 319.348, 123.515],
  ["M9", 319.348, 128.515],
  ["M9", 319.348, 133.515],
  ["M9", 319.348, 138.515],
  ["M9", 319.348, 143.515],
  ["M9", 313.098, 123.515],
  ["M9", 313.098, 128.515],
  ["M9", 313.098, 133.515],
  ["M9", 313.098, 138.515],
  ["M9", 313.098, 143.515],
  ["M9", 306.848, 123.515],
  ["M9", 306.848, 128.515],
  ["M9", 306.848, 133.515],
  ["M9", 306.848, 138.515],
  ["M9", 306.848, 143.515],
  ["M9", 325.598, 223.515],
  ["M9", 325.598, 228.515],
  ["M9", 325.598, 233.515],
  ["M9", 325.598, 238.515],
  ["M9", 325.598, 243.515],
  ["M9", 319.348, 223.515],
  ["M9", 319.348, 228.515],
  ["M9", 319.348, 233.515],
  ["M9", 319.348, 238.515],
  ["M9", 319.348, 243.515],
  ["M9", 313.098, 223.515],
  ["M9", 313.098, 228.515],
  ["M9", 313.098, 233.515],
  ["M9", 313.098, 238.515],
  ["M9", 313.098, 243.515],
  ["M9", 306.848, 223.515],
  ["M9", 306.848, 228.515],
  ["M9", 306.848, 233.515],
  ["M9", 306.848, 238.515],
  ["M9", 306.848, 243.515],
  ["M9", 375.598, 73.515],
  ["M9", 375.598, 78.515],
  ["M9", 375.598, 83.515],
  ["M9", 375.598, 88.515],
  ["M9", 375.598, 93.515],
  ["M9", 369.348, 73.515],
  ["M9", 369.348, 78.515],
  ["M9", 369.348, 83.515],
  ["M9", 369.348, 88.515],
  ["M9", 369.348, 93.515],
  ["M9", 363.098, 73.515],
  ["M9", 363.098, 78.515],
  ["M9", 363.098, 83.515],
  ["M9", 363.098, 88.515],
  ["M9", 363.098, 93.515],
  ["M9", 356.848, 73.515],
  ["M9", 356.848, 78.515],
  ["M9", 356.848, 83.515],
  ["M9", 356.848, 88.515],
  ["M9", 356.848, 93.515],
  ["M9", 375.598, 173.515],
  ["M9", 375.598, 178.515],
  ["M9", 375.598, 183.515],
  ["M9", 375.598, 188.515],
  ["M9", 375.598, 193.515],
  ["M9", 369.348, 173.515],
  ["M9", 369.348, 178.515],
  ["M9", 369.348, 183.515],
  ["M9", 369.348, 188.515],
  ["M9", 369.348, 193.515],
  ["M9", 363.098, 173.515],
  ["M9", 363.098, 178.515],
  ["M9", 363.098, 183.515],
  ["M9", 363.098, 188.515],
  ["M9", 363.098, 193.515],
  ["M9", 356.848, 173.515],
  ["M9", 356.848, 178.515],
  ["M9", 356.848, 183.515],
  ["M9", 356.848, 188.515],
  ["M9", 356.848, 193.515],
  ["M9", 425.598, 23.515],
  ["M9", 425.598, 28.515],
  ["M9", 425.598, 33.515],
  ["M9", 425.598, 38.515],
  ["M9", 425.598, 43.515],
  ["M9", 419.348, 23.515],
  ["M9", 419.348, 28.515],
  ["M9", 419.348, 33.515],
  ["M9", 419.348, 38.515],
  ["M9", 419.348, 43.515],
  ["M9", 413.098, 23.515],
  ["M9", 413.098, 28.515],
  ["M9", 413.098, 33.515],
  ["M9", 413.098, 38.515],
  ["M9", 413.098, 43.515],
  ["M9", 406.848, 23.515],
  ["M9", 406.848, 28.515],
  ["M9", 406.848, 33.515],
  ["M9", 406.848, 38.515],
  ["M9", 406.848, 43.515],
  ["M9", 425.598, 123.515],
  ["M9", 425.598, 128.515],
  ["M9", 425.598, 133.515],
  ["M9", 425.598, 138.515],
  ["M9", 425.598, 143.515],
  ["M9", 419.348, 123.515],
  ["M9", 419.348, 128.515],
  ["M9", 419.348, 133.515],
  ["M9", 419.348, 138.515],
  ["M9", 419.348, 143.515],
  ["M9", 413.098, 123.515],
  ["M9", 413.098, 128.515],
  ["M9", 413.098, 133.515],
  ["M9", 413.098, 138.515],
  ["M9", 413.098, 143.515],
  ["M9", 406.848, 123.515],
  ["M9", 406.848, 128.515],
  ["M9", 406.848, 133.515],
  ["M9", 406.848, 138.515],
  ["M9", 406.848, 143.515],
  ["M9", 425.598, 223.515],
  ["M9", 425.598, 228.515],
  ["M9", 425.598, 233.515],
  ["M9", 425.598, 238.515],
  ["M9", 425.598, 243.515],
  ["M9", 419.348, 223.515],
  ["M9", 419.348, 228.515],
  ["M9", 419.348, 233.515],
  ["M9", 419.348, 238.515],
  ["M9", 419.348, 243.515],
  ["M9", 413.098, 223.515],
  ["M9", 413.098, 228.515],
  ["M9", 413.098, 233.515],
  ["M9", 413.098, 238.515],
  ["M9", 413.098, 243.515],
  ["M9", 406.848, 223.515],
  ["M9", 406.848, 228.515],
  ["M9", 406.848, 233.515],
  ["M9", 406.848, 238.515],
  ["M9", 406.848, 243.515],
  ["M9", 475.598, 73.515],
  ["M9", 475.598, 78.515],
  ["M9", 475.598, 83.515],
  ["M9", 475.598, 88.515],
  ["M9", 475.598, 93.515],
  ["M9", 469.348, 73.515],
  ["M9", 469.348, 78.515],
  ["M9", 469.348, 83.515],
  ["M9", 469.348, 88.515],
  ["M9", 469.348, 93.515],
  ["M9", 463.098, 73.515],
  ["M9", 463.098, 78.515],
  ["M9", 463.098, 83.515],
  ["M9", 463.098, 88.515],
  ["M9", 463.098, 93.515],
  ["M9", 456.848, 73.515],
  ["M9", 456.848, 78.515],
  ["M9", 456.848, 83.515],
  ["M9", 456.848, 88.515],
  ["M9", 456.848, 93.515],
  ["M9", 475.598, 173.515],
  ["M9", 475.598, 178.515],
  ["M9", 475.598, 183.515],
  ["M9", 475.598, 188.515],
  ["M9", 475.598, 193.515],
  ["M9", 469.348, 173.515],
  ["M9", 469.348, 178.515],
  ["M9", 469.348, 183.515],
  ["M9", 469.348, 188.515],
  ["M9", 469.348, 193.515],
  ["M9", 463.098, 173.515],
  ["M9", 463.098, 178.515],
  ["M9", 463.098, 183.515],
  ["M9", 463.098, 188.515],
  ["M9", 463.098, 193.515],
  ["M9", 456.848, 173.515],
  ["M9", 456.848, 178.515],
  ["M9", 456.848, 183.515],
  ["M9", 456.848, 188.515],
  ["M9", 456.848, 193.515],
  ["M9", 525.598, 23.515],
  ["M9", 525.598, 28.515],
  ["M9", 525.598, 33.515],
  ["M9", 525.598, 38.515],
  ["M9", 525.598, 43.515],
  ["M9", 519.348, 23.515],
  ["M9", 519.348, 28.515],
  ["M9", 519.348, 33.515],
  ["M9", 519.348, 38.515],
  ["M9", 519.348, 43.515],
  ["M9", 513.098, 23.515],
  ["M9", 513.098, 28.515],
  ["M9", 513.098, 33.515],
  ["M9", 513.098, 38.515],
  ["M9", 513.098, 43.515],
  ["M9", 506.848, 23.515],
  ["M9", 506.848, 28.515],
  ["M9", 506.848, 33.515],
  ["M9", 506.848, 38.515],
  ["M9", 506.848, 43.515],
  ["M9", 525.598, 123.515],
  ["M9", 525.598, 128.515],
  ["M9", 525.598, 133.515],
  ["M9", 525.598, 138.515],
  ["M9", 525.598, 143.515],
  ["M9", 519.348, 123.515],
  ["M9", 519.348, 128.515],
  ["M9", 519.348, 133.515],
  ["M9", 519.348, 138.515],
  ["M9", 519.348, 143.515],
  ["M9", 513.098, 123.515],
  ["M9", 513.098, 128.515],
  ["M9", 513.098, 133.515],
  ["M9", 513.098, 138.515],
  ["M9", 513.098, 143.515],
  ["M9", 506.848, 123.515],
  ["M9", 506.848, 128.515],
  ["M9", 506.848, 133.515],
  ["M9", 506.848, 138.515],
  ["M9", 506.848, 143.515],
  ["M9", 525.598, 223.515],
  ["M9", 525.598, 228.515],
  ["M9", 525.598, 233.515],
  ["M9", 525.598, 238.515],
  ["M9", 525.598, 243.515],
  ["M9", 519.348, 223.515],
  ["M9", 519.348, 228.515],
  ["M9", 519.348, 233.515],
  ["M9", 519.348, 238.515],
  ["M9", 519.348, 243.515],
  ["M9", 513.098, 223.515],
  ["M9", 513.098, 228.515],
  ["M9", 513.098, 233.515],
  ["M9", 513.098, 238.515],
  ["M9", 513.098, 243.515],
  ["M9", 506.848, 223.515],
  ["M9", 506.848, 228.515],
  ["M9", 506.848, 233.515],
  ["M9", 506.848, 238.515],
  ["M9", 506.848, 243.515],
]
# 27 VSS bumps
sources.VSS = [
  ["M9", 28.723, 73.515],
  ["M9", 28.723, 78.515],
  ["M9", 28.723, 83.515],
  ["M9", 28.723, 88.515],
  ["M9", 28.723, 93.515],
  ["M9", 22.473, 73.515],
  ["M9", 22.473, 78.515],
  ["M9", 22.473, 83.515],
  ["M9", 22.473, 88.515],
  ["M9", 22.473, 93.515],
  ["M9", 16.223, 73.515],
  ["M9", 16.223, 78.515],
  ["M9", 16.223, 83.515],
  ["M9", 16.223, 88.515],
  ["M9", 16.223, 93.515],
  ["M9", 9.973, 73.515],
  ["M9", 9.973, 78.515],
  ["M9", 9.973, 83.515],
  ["M9", 9.973, 88.515],
  ["M9", 9.973, 93.515],
  ["M9", 28.723, 173.515],
  ["M9", 28.723, 178.515],
  ["M9", 28.723, 183.515],
  ["M9", 28.723, 188.515],
  ["M9", 28.723, 193.515],
  ["M9", 22.473, 173.515],
  ["M9", 22.473, 178.515],
  ["M9", 22.473, 183.515],
  ["M9", 22.473, 188.515],
  ["M9", 22.473, 193.515],
  ["M9", 16.223, 173.515],
  ["M9", 16.223, 178.515],
  ["M9", 16.223, 183.515],
  ["M9", 16.223, 188.515],
  ["M9", 16.223, 193.515],
  ["M9", 9.973, 173.515],
  ["M9", 9.973, 178.515],
  ["M9", 9.973, 183.515],
  ["M9", 9.973, 188.515],
  ["M9", 9.973, 193.515],
  ["M9", 78.723, 23.515],
  ["M9", 78.723, 28.515],
  ["M9", 78.723, 33.515],
  ["M9", 78.723, 38.515],
  ["M9", 78.723, 43.515],
  ["M9", 72.473, 23.515],
  ["M9", 72.473, 28.515],
  ["M9", 72.473, 33.515],
  ["M9", 72.473, 38.515],
  ["M9", 72.473, 43.515],
  ["M9", 66.223, 23.515],
  ["M9", 66.223, 28.515],
  ["M9", 66.223, 33.515],
  ["M9", 66.223, 38.515],
  ["M9", 66.223, 43.515],
  ["M9", 59.973, 23.515],
  ["M9", 59.973, 28.515],
  ["M9", 59.973, 33.515],
  ["M9", 59.973, 38.515],
  ["M9", 59.973, 43.515],
  ["M9", 78.723, 123.515],
  ["M9", 78.723, 128.515],
  ["M9", 78.723, 133.515],
  ["M9", 78.723, 138.515],
  ["M9", 78.723, 143.515],
  ["M9", 72.473, 123.515],
  ["M9", 72.473, 128.515],
  ["M9", 72.473, 133.515],
  ["M9", 72.473, 138.515],
  ["M9", 72.473, 143.515],
  ["M9", 66.223, 123.515],
  ["M9", 66.223, 128.515],
  ["M9", 66.223, 133.515],
  ["M9", 66.223, 138.515],
  ["M9", 66.223, 143.515],
  ["M9", 59.973, 123.515],
  ["M9", 59.973, 128.515],
  ["M9", 59.973, 133.515],
  ["M9", 59.973, 138.515],
  ["M9", 59.973, 143.515],
  ["M9", 78.723, 223.515],
  ["M9", 78.723, 228.515],
  ["M9", 78.723, 233.515],
  ["M9", 78.723, 238.515],
  ["M9", 78.723, 243.515],
  ["M9", 72.473, 223.515],
  ["M9", 72.473, 228.515],
  ["M9", 72.473, 233.515],
  ["M9", 72.473, 238.515],
  ["M9", 72.473, 243.515],
  ["M9", 66.223, 223.515],
  ["M9", 66.223, 228.515],
  ["M9", 66.223, 233.515],
  ["M9", 66.223, 238.515],
  ["M9", 66.223, 243.515],
  ["M9", 59.973, 223.515],
  ["M9", 59.973, 228.515],
  ["M9", 59.973, 233.515],
  ["M9", 59.973, 238.515],
  ["M9", 59.973, 243.515],
  ["M9", 128.723, 73.515],
  ["M9", 128.723, 78.515],
  ["M9", 128.723, 83.515],
  ["M9", 128.723, 88.515],
  ["M9", 128.723, 93.515],
  ["M9", 122.473, 73.515],
  ["M9", 122.473, 78.515],
  ["M9", 122.473, 83.515],
  ["M9", 122.473, 88.515],
  ["M9", 122.473, 93.515],
  ["M9", 116.223, 73.515],
  ["M9", 116.223, 78.515],
  ["M9", 116.223, 83.515],
  ["M9", 116.223, 88.515],
  ["M9", 116.223, 93.515],
  ["M9", 109.973, 73.515],
  ["M9", 109.973, 78.515],
  ["M9", 109.973, 83.515],
  ["M9", 109.973, 88.515],
  ["M9", 109.973, 93.515],
  ["M9", 128.723, 173.515],
  ["M9", 128.723, 178.515],
  ["M9", 128.723, 183.515],
  ["M9", 128.723, 188.515],
  ["M9", 128.723, 193.515],
  ["M9", 122.473, 173.515],
  ["M9", 122.473, 178.515],
  ["M9", 122.473, 183.515],
  ["M9", 122.473, 188.515],
  ["M9", 122.473, 193.515],
  ["M9", 116.223, 173.515],
  ["M9", 116.223, 178.515],
  ["M9", 116.223, 183.515],
  ["M9", 116.223, 188.515],
  ["M9", 116.223, 193.515],
  ["M9", 109.973, 173.515],
  ["M9", 109.973, 178.515],
  ["M9", 109.973, 183.515],
  ["M9", 109.973, 188.515],
  ["M9", 109.973, 193.515],
  ["M9", 178.723, 23.515],
  ["M9", 178.723, 28.515],
  ["M9", 178.723, 33.515],
  ["M9", 178.723, 38.515],
  ["M9", 178.723, 43.515],
  ["M9", 172.473, 23.515],
  ["M9", 172.473, 28.515],
  ["M9", 172.473, 33.515],
  ["M9", 172.473, 38.515],
  ["M9", 172.473, 43.515],
  ["M9", 166.223, 23.515],
  ["M9", 166.223, 28.515],
  ["M9", 166.223, 33.515],
  ["M9", 166.223, 38.515],
  ["M9", 166.223, 43.515],
  ["M9", 159.973, 23.515],
  ["M9", 159.973, 28.515],
  ["M9", 159.973, 33.515],
  ["M9", 159.973, 38.515],
  ["M9", 159.973, 43.515],
  ["M9", 178.723, 123.515],
  ["M9", 178.723, 128.515],
  ["M9", 178.723, 133.515],
  ["M9", 178.723, 138.515],
  ["M9", 178.723, 143.515],
  ["M9", 172.473, 123.515],
  ["M9", 172.473, 128.515],
  ["M9", 172.473, 133.515],
  ["M9", 172.473, 138.515],
  ["M9", 172.473, 143.515],
  ["M9", 166.223, 123.515],
  ["M9", 166.223, 128.515],
  ["M9", 166.223, 133.515],
  ["M9", 166.223, 138.515],
  ["M9", 166.223, 143.515],
  ["M9", 159.973, 123.515],
  ["M9", 159.973, 128.515],
  ["M9", 159.973, 133.515],
  ["M9", 159.973, 138.515],
  ["M9", 159.973, 143.515],
  ["M9", 178.723, 223.515],
  ["M9", 178.723, 228.515],
  ["M9", 178.723, 233.515],
  ["M9", 178.723, 238.515],
  ["M9", 178.723, 243.515],
  ["M9", 172.473, 223.515],
  ["M9", 172.473, 228.515],
  ["M9", 172.473, 233.515],
  ["M9", 172.473, 238.515],
  ["M9", 172.473, 243.515],
  ["M9", 166.223, 223.515],
  ["M9", 166.223, 228.515],
  ["M9", 166.223, 233.515],
  ["M9", 166.223, 238.515],
  ["M9", 166.223, 243.515],
  ["M9", 159.973, 223.515],
  ["M9", 159.973, 228.515],
  ["M9", 159.973, 233.515],
  ["M9", 159.973, 238.515],
  ["M9", 159.973, 243.515],
  ["M9", 228.723, 73.515],
  ["M9", 228.723, 78.515],
  ["M9", 228.723, 83.515],
  ["M9", 228.723, 88.515],
  ["M9", 228.723, 93.515],
  ["M9", 222.473, 73.515],
  ["M9", 222.473, 78.515],
  ["M9", 222.473, 83.515],
  ["M9", 222.473, 88.515],
  ["M9", 222.473, 93.515],
  ["M9", 216.223, 73.515],
  ["M9", 216.223, 78.515],
  ["M9", 216.223, 83.515],
  ["M9", 216.223, 88.515],
  ["M9", 216.223, 93.515],
  ["M9", 209.973, 73.515],
  ["M9", 209.973, 78.515],
  ["M9", 209.973, 83.515],
  ["M9", 209.973, 88.515],
  ["M9", 209.973, 93.515],
  ["M9", 228.723, 173.515],
  ["M9", 228.723, 178.515],
  ["M9", 228.723, 183.515],
  ["M9", 228.723, 188.515],
  ["M9", 228.723, 193.515],
  ["M9", 222.473, 173.515],
  ["M9", 222.473, 178.515],
  ["M9", 222.473, 183.515],
  ["M9", 222.473, 188.515],
  ["M9", 222.473, 193.515],
  ["M9", 216.223, 173.515],
  ["M9", 216.223, 178.515],
  ["M9", 216.223, 183.515],
  ["M9", 216.223, 188.515],
  ["M9", 216.223, 193.515],
  ["M9", 209.973, 173.515],
  ["M9", 209.973, 178.515],
  ["M9", 209.973, 183.515],
  ["M9", 209.973, 188.515],
  ["M9", 209.973, 193.515],
  ["M9", 278.723, 23.515],
  ["M9", 278.723, 28.515],
  ["M9", 278.723, 33.515],
  ["M9", 278.723, 38.515],
  ["M9", 278.723, 43.515],
  ["M9", 272.473, 23.515],
  ["M9", 272.473, 28.515],
  ["M9", 272.473, 33.515],
  ["M9", 272.473, 38.515],
  ["M9", 272.473, 43.515],
  ["M9", 266.223, 23.515],
  ["M9", 266.223, 28.515],
  ["M9", 266.223, 33.515],
  ["M9", 266.223, 38.515],
  ["M9", 266.223, 43.515],
  ["M9", 259.973, 23.515],
  ["M9", 259.973, 28.515],
  ["M9", 259.973, 33.515],
  ["M9", 259.973, 38.515],
  ["M9", 259.973, 43.515],
  ["M9", 278.723, 123.515],
  ["M9", 278.723, 128.515],
  ["M9", 278.723, 133.515],
  ["M9", 278.723, 138.515],
  ["M9", 278.723, 143.515],
  ["M9", 272.473, 123.515],
  ["M9", 272.473, 128.515],
  ["M9", 272.473, 133.515],
  ["M9", 272.473, 138.515],
  ["M9", 272.473, 143.515],
  ["M9", 266.223, 123.515],
  ["M9", 266.223, 128.515],
  ["M9", 266.223, 133.515],
  ["M9", 266.223, 138.515],
  ["M9", 266.223, 143.515],
  ["M9", 259.973, 123.515],
  ["M9", 259.973, 128.515],
  ["M9", 259.973, 133.515],
  ["M9", 259.973, 138.515],
  ["M9", 259.973, 143.515],
  ["M9", 278.723, 223.515],
  ["M9", 278.723, 228.515],
  ["M9", 278.723, 233.515],
  ["M9", 278.723, 238.515],
  ["M9", 278.723, 243.515],
  ["M9", 272.473, 223.515],
  ["M9", 272.473, 228.515],
  ["M9", 272.473, 233.515],
  ["M9", 272.473, 238.515],
  ["M9", 272.473, 243.515],
  ["M9", 266.223, 223.515],
  ["M9", 266.223, 228.515],
  ["M9", 266.223, 233.515],
  ["M9", 266.223, 238.515],
  ["M9", 266.223, 243.515],
  ["M9", 259.973, 223.515],
  ["M9", 259.973, 228.515],
  ["M9", 259.973, 233.515],
  ["M9", 259.973, 238.515],
  ["M9", 259.973, 243.515],
  ["M9", 328.723, 73.515],
  ["M9", 328.723, 78.515],
  ["M9", 328.723, 83.515],
  ["M9", 328.723, 88.515],
  ["M9", 328.723, 93.515],
  ["M9", 322.473, 73.515],
  ["M9", 322.473, 78.515],
  ["M9", 322.473, 83.515],
  ["M9", 322.473, 88.515],
  ["M9", 322.473, 93.515],
  ["M9", 316.223, 73.515],
  ["M9", 316.223, 78.515],
  ["M9", 316.223, 83.515],
  ["M9", 316.223, 88.515],
  ["M9", 316.223, 93.515],
  ["M9", 309.973, 73.515],
  ["M9", 309.973, 78.515],
  ["M9", 309.973, 83.515],
  ["M9", 309.973, 88.515],
  ["M9", 309.973, 93.515],
  ["M9", 328.723, 173.515],
  ["M9", 328.723, 178.515],
  ["M9", 328.723, 183.515],
  ["M9", 328.723, 188.515],
  ["M9", 328.723, 193.515],
  ["M9", 322.473, 173.515],
  ["M9", 322.473, 178.515],
  ["M9", 322.473, 183.515],
  ["M9", 322.473, 188.515],
  ["M9", 322.473, 193.515],
  ["M9", 316.223, 173.515],
  ["M9", 316.223, 178.515],
  ["M9", 316.223, 183.515],
  ["M9", 316.223, 188.515],
  ["M9", 316.223, 193.515],
  ["M9", 309.973, 173.515],
  ["M9", 309.973, 178.515],
  ["M9", 309.973, 183.515],
  ["M9", 309.973, 188.515],
  ["M9", 309.973, 193.515],
  ["M9", 378.723, 23.515],
  ["M9", 378.723, 28.515],
  ["M9", 378.723, 33.515],
  ["M9", 378.723, 38.515],
  ["M9", 378.723, 43.515],
  ["M9", 372.473, 23.515],
  ["M9", 372.473, 28.515],
  ["M9", 372.473, 33.515],
  ["M9", 372.473, 38.515],
  ["M9", 372.473, 43.515],
  ["M9", 366.223, 23.515],
  ["M9", 366.223, 28.515],
  ["M9", 366.223, 33.515],
  ["M9", 366.223, 38.515],
  ["M9", 366.223, 43.515],
  ["M9", 359.973, 23.515],
  ["M9", 359.973, 28.515],
  ["M9", 359.973, 33.515],
  ["M9", 359.973, 38.515],
  ["M9", 359.973, 43.515],
  ["M9", 378.723, 123.515],
  ["M9", 378.723, 128.515],
  ["M9", 378.723, 133.515],
  ["M9", 378.723, 138.515],
  ["M9", 378.723, 143.515],
  ["M9", 372.473, 123.515],
  ["M9", 372.473, 128.515],
  ["M9", 372.473, 133.515],
  ["M9", 372.473, 138.515],
  ["M9", 372.473, 143.515],
  ["M9", 366.223, 123.515],
  ["M9", 366.223, 128.515],
  ["M9", 366.223, 133.515],
  ["M9", 366.223, 138.515],
  ["M9", 366.223, 143.515],
  ["M9", 359.973, 123.515],
  ["M9", 359.973, 128.515],
  ["M9", 359.973, 133.515],
  ["M9", 359.973, 138.515],
  ["M9", 359.973, 143.515],
  ["M9", 378.723, 223.515],
  ["M9", 378.723, 228.515],
  ["M9", 378.723, 233.515],
  ["M9", 378.723, 238.515],
  ["M9", 378.723, 243.515],
  ["M9", 372.473, 223.515],
  ["M9", 372.473, 228.515],
  ["M9", 372.473, 233.515],
  ["M9", 372.473, 238.515],
  ["M9", 372.473, 243.515],
  ["M9", 366.223, 223.515],
  ["M9", 366.223, 228.515],
  ["M9", 366.223, 233.515],
  ["M9", 366.223, 238.515],
  ["M9", 366.223, 243.515],
  ["M9", 359.973, 223.515],
  ["M9", 359.973, 228.515],
  ["M9", 359.973, 233.515],
  ["M9", 359.973, 238.515],
  ["M9", 359.973, 243.515],
  ["M9", 428.723, 73.515],
  ["M9", 428.723, 78.515],
  ["M9", 428.723, 83.515],
  ["M9", 428.723, 88.515],
  ["M9", 428.723, 93.515],
  ["M9", 422.473, 73.515],
  ["M9", 422.473, 78.515],
  ["M9", 422.473, 83.515],
  ["M9", 422.473, 88.515],
  ["M9", 422.473, 93.515],
  ["M9", 416.223, 73.515],
  ["M9", 416.223, 78.515],
  ["M9", 416.223, 83.515],
  ["M9", 416.223, 88.515],
  ["M9", 416.223, 93.515],
  ["M9", 409.973, 73.515],
  ["M9", 409.973, 78.515],
  ["M9", 409.973, 83.515],
  ["M9", 409.973, 88.515],
  ["M9", 409.973, 93.515],
  ["M9", 428.723, 173.515],
  ["M9", 428.723, 178.515],
  ["M9", 428.723, 183.515],
  ["M9", 428.723, 188.515],
  ["M9", 428.723, 193.515],
  ["M9", 422.473, 173.515],
  ["M9", 422.473, 178.515],
  ["M9", 422.473, 183.515],
  ["M9", 422.473, 188.515],
  ["M9", 422.473, 193.515],
  ["M9", 416.223, 173.515],
  ["M9", 416.223, 178.515],
  ["M9", 416.223, 183.515],
  ["M9", 416.223, 188.515],
  ["M9", 416.223, 193.515],
  ["M9", 409.973, 173.515],
  ["M9", 409.973, 178.515],
  ["M9", 409.973, 183.515],
  ["M9", 409.973, 188.515],
  ["M9", 409.973, 193.515],
  ["M9", 478.723, 23.515],
  ["M9", 478.723, 28.515],
  ["M9", 478.723, 33.515],
  ["M9", 478.723, 38.515],
  ["M9", 478.723, 43.515],
  ["M9", 472.473, 23.515],
  ["M9", 472.473, 28.515],
  ["M9", 472.473, 33.515],
  ["M9", 472.473, 38.515],
  ["M9", 472.473, 43.515],
  ["M9", 466.223, 23.515],
  ["M9", 466.223, 28.515],
  ["M9", 466.223, 33.515],
  ["M9", 466.223, 38.515],
  ["M9", 466.223, 43.515],
  ["M9", 459.973, 23.515],
  ["M9", 459.973, 28.515],
  ["M9", 459.973, 33.515],
  ["M9", 459.973, 38.515],
  ["M9", 459.973, 43.515],
  ["M9", 478.723, 123.515],
  ["M9", 478.723, 128.515],
  ["M9", 478.723, 133.515],
  ["M9", 478.723, 138.515],
  ["M9", 478.723, 143.515],
  ["M9", 472.473, 123.515],
  ["M9", 472.473, 128.515],
  ["M9", 472.473, 133.515],
  ["M9", 472.473, 138.515],
  ["M9", 472.473, 143.515],
  ["M9", 466.223, 123.515],
  ["M9", 466.223, 128.515],
  ["M9", 466.223, 133.515],
  ["M9", 466.223, 138.515],
  ["M9", 466.223, 143.515],
  ["M9", 459.973, 123.515],
  ["M9", 459.973, 128.515],
  ["M9", 459.973, 133.515],
  ["M9", 459.973, 138.515],
  ["M9", 459.973, 143.515],
  ["M9", 478.723, 223.515],
  ["M9", 478.723, 228.515],
  ["M9", 478.723, 233.515],
  ["M9", 478.723, 238.515],
  ["M9", 478.723, 243.515],
  ["M9", 472.473, 223.515],
  ["M9", 472.473, 228.515],
  ["M9", 472.473, 233.515],
  ["M9", 472.473, 238.515],
  ["M9", 472.473, 243.515],
  ["M9", 466.223, 223.515],
  ["M9", 466.223, 228.515],
  ["M9", 466.223, 233.515],
  ["M9", 466.223, 238.515],
  ["M9", 466.223, 243.515],
  ["M9", 459.973, 223.515],
  ["M9", 459.973, 228.515],
  ["M9", 459.973, 233.515],
  ["M9", 459.973, 238.515],
  ["M9", 459.973, 243.515],
  ["M9", 528.723, 73.515],
  ["M9", 528.723, 78.515],
  ["M9", 528.723, 83.515],
  ["M9", 528.723, 88.515],
  ["M9", 528.723, 93.515],
  ["M9", 522.473, 73.515],
  ["M9", 522.473, 78.515],
  ["M9", 522.473, 83.515],
  ["M9", 522.473, 88.515],
  ["M9", 522.473, 93.515],
  ["M9", 516.223, 73.515],
  ["M9", 516.223, 78.515],
  ["M9", 516.223, 83.515],
  ["M9", 516.223, 88.515],
  ["M9", 516.223, 93.515],
  ["M9", 509.973, 73.515],
  ["M9", 509.973, 78.515],
  ["M9", 509.973, 83.515],
  ["M9", 509.973, 88.515],
  ["M9", 509.973, 93.515],
  ["M9", 528.723, 173.515],
  ["M9", 528.723, 178.515],
  ["M9", 528.723, 183.515],
  ["M9", 528.723, 188.515],
  ["M9", 528.723, 193.515],
  ["M9", 522.473, 173.515],
  ["M9", 522.473, 178.515],
  ["M9", 522.473, 183.515],
  ["M9", 522.473, 188.515],
  ["M9", 522.473, 193.515],
  ["M9", 516.223, 173.515],
  ["M9", 516.223, 178.515],
  ["M9", 516.223, 183.515],
  ["M9", 516.223, 188.515],
  ["M9", 516.223, 193.515],
  ["M9", 509.973, 173.515],
  ["M9", 509.973, 178.515],
  ["M9", 509.973, 183.515],
  ["M9", 509.973, 188.515],
  ["M9", 509.973, 193.515],
]
