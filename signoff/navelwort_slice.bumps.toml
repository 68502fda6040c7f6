# Bump feed points of navelwort_slice on the M9 straps under each bump, written by flow/slice/pdn.tcl

[power]
sources.VDD = [["M9", 37.680, 24.350], ["M9", 37.680, 30.350], ["M9", 37.680, 36.350], ["M9", 45.680, 24.350], ["M9", 45.680, 30.350], ["M9", 45.680, 36.350], ["M9", 141.680, 24.350], ["M9", 141.680, 30.350], ["M9", 141.680, 36.350], ["M9", 149.680, 24.350], ["M9", 149.680, 30.350], ["M9", 149.680, 36.350], ["M9", 237.680, 24.350], ["M9", 237.680, 30.350], ["M9", 237.680, 36.350], ["M9", 245.680, 24.350], ["M9", 245.680, 30.350], ["M9", 245.680, 36.350], ["M9", 341.680, 24.350], ["M9", 341.680, 30.350], ["M9", 341.680, 36.350], ["M9", 349.680, 24.350], ["M9", 349.680, 30.350], ["M9", 349.680, 36.350], ["M9", 437.680, 24.350], ["M9", 437.680, 30.350], ["M9", 437.680, 36.350], ["M9", 445.680, 24.350], ["M9", 445.680, 30.350], ["M9", 445.680, 36.350], ["M9", 541.680, 24.350], ["M9", 541.680, 30.350], ["M9", 541.680, 36.350], ["M9", 549.680, 24.350], ["M9", 549.680, 30.350], ["M9", 549.680, 36.350], ["M9", 637.680, 24.350], ["M9", 637.680, 30.350], ["M9", 637.680, 36.350], ["M9", 645.680, 24.350], ["M9", 645.680, 30.350], ["M9", 645.680, 36.350], ["M9", 741.680, 24.350], ["M9", 741.680, 30.350], ["M9", 741.680, 36.350], ["M9", 749.680, 24.350], ["M9", 749.680, 30.350], ["M9", 749.680, 36.350], ["M9", 837.680, 24.350], ["M9", 837.680, 30.350], ["M9", 837.680, 36.350], ["M9", 845.680, 24.350], ["M9", 845.680, 30.350], ["M9", 845.680, 36.350], ["M9", 93.680, 74.350], ["M9", 93.680, 80.350], ["M9", 93.680, 86.350], ["M9", 101.680, 74.350], ["M9", 101.680, 80.350], ["M9", 101.680, 86.350], ["M9", 189.680, 74.350], ["M9", 189.680, 80.350], ["M9", 189.680, 86.350], ["M9", 197.680, 74.350], ["M9", 197.680, 80.350], ["M9", 197.680, 86.350], ["M9", 293.680, 74.350], ["M9", 293.680, 80.350], ["M9", 293.680, 86.350], ["M9", 301.680, 74.350], ["M9", 301.680, 80.350], ["M9", 301.680, 86.350], ["M9", 389.680, 74.350], ["M9", 389.680, 80.350], ["M9", 389.680, 86.350], ["M9", 397.680, 74.350], ["M9", 397.680, 80.350], ["M9", 397.680, 86.350], ["M9", 493.680, 74.350], ["M9", 493.680, 80.350], ["M9", 493.680, 86.350], ["M9", 501.680, 74.350], ["M9", 501.680, 80.350], ["M9", 501.680, 86.350], ["M9", 589.680, 74.350], ["M9", 589.680, 80.350], ["M9", 589.680, 86.350], ["M9", 597.680, 74.350], ["M9", 597.680, 80.350], ["M9", 597.680, 86.350], ["M9", 693.680, 74.350], ["M9", 693.680, 80.350], ["M9", 693.680, 86.350], ["M9", 701.680, 74.350], ["M9", 701.680, 80.350], ["M9", 701.680, 86.350], ["M9", 789.680, 74.350], ["M9", 789.680, 80.350], ["M9", 789.680, 86.350], ["M9", 797.680, 74.350], ["M9", 797.680, 80.350], ["M9", 797.680, 86.350]]
sources.VSS = [["M9", 91.080, 24.350], ["M9", 91.080, 30.350], ["M9", 91.080, 36.350], ["M9", 99.080, 24.350], ["M9", 99.080, 30.350], ["M9", 99.080, 36.350], ["M9", 187.080, 24.350], ["M9", 187.080, 30.350], ["M9", 187.080, 36.350], ["M9", 195.080, 24.350], ["M9", 195.080, 30.350], ["M9", 195.080, 36.350], ["M9", 291.080, 24.350], ["M9", 291.080, 30.350], ["M9", 291.080, 36.350], ["M9", 299.080, 24.350], ["M9", 299.080, 30.350], ["M9", 299.080, 36.350], ["M9", 387.080, 24.350], ["M9", 387.080, 30.350], ["M9", 387.080, 36.350], ["M9", 395.080, 24.350], ["M9", 395.080, 30.350], ["M9", 395.080, 36.350], ["M9", 491.080, 24.350], ["M9", 491.080, 30.350], ["M9", 491.080, 36.350], ["M9", 499.080, 24.350], ["M9", 499.080, 30.350], ["M9", 499.080, 36.350], ["M9", 587.080, 24.350], ["M9", 587.080, 30.350], ["M9", 587.080, 36.350], ["M9", 595.080, 24.350], ["M9", 595.080, 30.350], ["M9", 595.080, 36.350], ["M9", 691.080, 24.350], ["M9", 691.080, 30.350], ["M9", 691.080, 36.350], ["M9", 699.080, 24.350], ["M9", 699.080, 30.350], ["M9", 699.080, 36.350], ["M9", 787.080, 24.350], ["M9", 787.080, 30.350], ["M9", 787.080, 36.350], ["M9", 795.080, 24.350], ["M9", 795.080, 30.350], ["M9", 795.080, 36.350], ["M9", 43.080, 74.350], ["M9", 43.080, 80.350], ["M9", 43.080, 86.350], ["M9", 51.080, 74.350], ["M9", 51.080, 80.350], ["M9", 51.080, 86.350], ["M9", 139.080, 74.350], ["M9", 139.080, 80.350], ["M9", 139.080, 86.350], ["M9", 147.080, 74.350], ["M9", 147.080, 80.350], ["M9", 147.080, 86.350], ["M9", 243.080, 74.350], ["M9", 243.080, 80.350], ["M9", 243.080, 86.350], ["M9", 251.080, 74.350], ["M9", 251.080, 80.350], ["M9", 251.080, 86.350], ["M9", 339.080, 74.350], ["M9", 339.080, 80.350], ["M9", 339.080, 86.350], ["M9", 347.080, 74.350], ["M9", 347.080, 80.350], ["M9", 347.080, 86.350], ["M9", 443.080, 74.350], ["M9", 443.080, 80.350], ["M9", 443.080, 86.350], ["M9", 451.080, 74.350], ["M9", 451.080, 80.350], ["M9", 451.080, 86.350], ["M9", 539.080, 74.350], ["M9", 539.080, 80.350], ["M9", 539.080, 86.350], ["M9", 547.080, 74.350], ["M9", 547.080, 80.350], ["M9", 547.080, 86.350], ["M9", 643.080, 74.350], ["M9", 643.080, 80.350], ["M9", 643.080, 86.350], ["M9", 651.080, 74.350], ["M9", 651.080, 80.350], ["M9", 651.080, 86.350], ["M9", 739.080, 74.350], ["M9", 739.080, 80.350], ["M9", 739.080, 86.350], ["M9", 747.080, 74.350], ["M9", 747.080, 80.350], ["M9", 747.080, 86.350], ["M9", 843.080, 74.350], ["M9", 843.080, 80.350], ["M9", 843.080, 86.350], ["M9", 851.080, 74.350], ["M9", 851.080, 80.350], ["M9", 851.080, 86.350]]
