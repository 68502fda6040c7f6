# Bump feed points of navelwort_slice on the M9 straps under each bump, written by flow/slice/pdn.tcl

[power]
sources.VDD = [["M9", 39.480, 24.350], ["M9", 39.480, 30.350], ["M9", 39.480, 36.350], ["M9", 45.080, 24.350], ["M9", 45.080, 30.350], ["M9", 45.080, 36.350], ["M9", 50.680, 24.350], ["M9", 50.680, 30.350], ["M9", 50.680, 36.350], ["M9", 140.280, 24.350], ["M9", 140.280, 30.350], ["M9", 140.280, 36.350], ["M9", 145.880, 24.350], ["M9", 145.880, 30.350], ["M9", 145.880, 36.350], ["M9", 151.480, 24.350], ["M9", 151.480, 30.350], ["M9", 151.480, 36.350], ["M9", 241.080, 24.350], ["M9", 241.080, 30.350], ["M9", 241.080, 36.350], ["M9", 246.680, 24.350], ["M9", 246.680, 30.350], ["M9", 246.680, 36.350], ["M9", 336.280, 24.350], ["M9", 336.280, 30.350], ["M9", 336.280, 36.350], ["M9", 341.880, 24.350], ["M9", 341.880, 30.350], ["M9", 341.880, 36.350], ["M9", 347.480, 24.350], ["M9", 347.480, 30.350], ["M9", 347.480, 36.350], ["M9", 437.080, 24.350], ["M9", 437.080, 30.350], ["M9", 437.080, 36.350], ["M9", 442.680, 24.350], ["M9", 442.680, 30.350], ["M9", 442.680, 36.350], ["M9", 448.280, 24.350], ["M9", 448.280, 30.350], ["M9", 448.280, 36.350], ["M9", 537.880, 24.350], ["M9", 537.880, 30.350], ["M9", 537.880, 36.350], ["M9", 543.480, 24.350], ["M9", 543.480, 30.350], ["M9", 543.480, 36.350], ["M9", 549.080, 24.350], ["M9", 549.080, 30.350], ["M9", 549.080, 36.350], ["M9", 638.680, 24.350], ["M9", 638.680, 30.350], ["M9", 638.680, 36.350], ["M9", 644.280, 24.350], ["M9", 644.280, 30.350], ["M9", 644.280, 36.350], ["M9", 649.880, 24.350], ["M9", 649.880, 30.350], ["M9", 649.880, 36.350], ["M9", 739.480, 24.350], ["M9", 739.480, 30.350], ["M9", 739.480, 36.350], ["M9", 745.080, 24.350], ["M9", 745.080, 30.350], ["M9", 745.080, 36.350], ["M9", 750.680, 24.350], ["M9", 750.680, 30.350], ["M9", 750.680, 36.350], ["M9", 840.280, 24.350], ["M9", 840.280, 30.350], ["M9", 840.280, 36.350], ["M9", 845.880, 24.350], ["M9", 845.880, 30.350], ["M9", 845.880, 36.350], ["M9", 851.480, 24.350], ["M9", 851.480, 30.350], ["M9", 851.480, 36.350], ["M9", 89.880, 74.350], ["M9", 89.880, 80.350], ["M9", 89.880, 86.350], ["M9", 95.480, 74.350], ["M9", 95.480, 80.350], ["M9", 95.480, 86.350], ["M9", 101.080, 74.350], ["M9", 101.080, 80.350], ["M9", 101.080, 86.350], ["M9", 190.680, 74.350], ["M9", 190.680, 80.350], ["M9", 190.680, 86.350], ["M9", 196.280, 74.350], ["M9", 196.280, 80.350], ["M9", 196.280, 86.350], ["M9", 285.880, 74.350], ["M9", 285.880, 80.350], ["M9", 285.880, 86.350], ["M9", 291.480, 74.350], ["M9", 291.480, 80.350], ["M9", 291.480, 86.350], ["M9", 297.080, 74.350], ["M9", 297.080, 80.350], ["M9", 297.080, 86.350], ["M9", 386.680, 74.350], ["M9", 386.680, 80.350], ["M9", 386.680, 86.350], ["M9", 392.280, 74.350], ["M9", 392.280, 80.350], ["M9", 392.280, 86.350], ["M9", 397.880, 74.350], ["M9", 397.880, 80.350], ["M9", 397.880, 86.350], ["M9", 487.480, 74.350], ["M9", 487.480, 80.350], ["M9", 487.480, 86.350], ["M9", 493.080, 74.350], ["M9", 493.080, 80.350], ["M9", 493.080, 86.350], ["M9", 498.680, 74.350], ["M9", 498.680, 80.350], ["M9", 498.680, 86.350], ["M9", 588.280, 74.350], ["M9", 588.280, 80.350], ["M9", 588.280, 86.350], ["M9", 593.880, 74.350], ["M9", 593.880, 80.350], ["M9", 593.880, 86.350], ["M9", 599.480, 74.350], ["M9", 599.480, 80.350], ["M9", 599.480, 86.350], ["M9", 689.080, 74.350], ["M9", 689.080, 80.350], ["M9", 689.080, 86.350], ["M9", 694.680, 74.350], ["M9", 694.680, 80.350], ["M9", 694.680, 86.350], ["M9", 700.280, 74.350], ["M9", 700.280, 80.350], ["M9", 700.280, 86.350], ["M9", 789.880, 74.350], ["M9", 789.880, 80.350], ["M9", 789.880, 86.350], ["M9", 795.480, 74.350], ["M9", 795.480, 80.350], ["M9", 795.480, 86.350], ["M9", 801.080, 74.350], ["M9", 801.080, 80.350], ["M9", 801.080, 86.350]]
sources.VSS = [["M9", 87.080, 24.350], ["M9", 87.080, 30.350], ["M9", 87.080, 36.350], ["M9", 92.680, 24.350], ["M9", 92.680, 30.350], ["M9", 92.680, 36.350], ["M9", 98.280, 24.350], ["M9", 98.280, 30.350], ["M9", 98.280, 36.350], ["M9", 187.880, 24.350], ["M9", 187.880, 30.350], ["M9", 187.880, 36.350], ["M9", 193.480, 24.350], ["M9", 193.480, 30.350], ["M9", 193.480, 36.350], ["M9", 199.080, 24.350], ["M9", 199.080, 30.350], ["M9", 199.080, 36.350], ["M9", 288.680, 24.350], ["M9", 288.680, 30.350], ["M9", 288.680, 36.350], ["M9", 294.280, 24.350], ["M9", 294.280, 30.350], ["M9", 294.280, 36.350], ["M9", 299.880, 24.350], ["M9", 299.880, 30.350], ["M9", 299.880, 36.350], ["M9", 389.480, 24.350], ["M9", 389.480, 30.350], ["M9", 389.480, 36.350], ["M9", 395.080, 24.350], ["M9", 395.080, 30.350], ["M9", 395.080, 36.350], ["M9", 400.680, 24.350], ["M9", 400.680, 30.350], ["M9", 400.680, 36.350], ["M9", 490.280, 24.350], ["M9", 490.280, 30.350], ["M9", 490.280, 36.350], ["M9", 495.880, 24.350], ["M9", 495.880, 30.350], ["M9", 495.880, 36.350], ["M9", 501.480, 24.350], ["M9", 501.480, 30.350], ["M9", 501.480, 36.350], ["M9", 591.080, 24.350], ["M9", 591.080, 30.350], ["M9", 591.080, 36.350], ["M9", 596.680, 24.350], ["M9", 596.680, 30.350], ["M9", 596.680, 36.350], ["M9", 686.280, 24.350], ["M9", 686.280, 30.350], ["M9", 686.280, 36.350], ["M9", 691.880, 24.350], ["M9", 691.880, 30.350], ["M9", 691.880, 36.350], ["M9", 697.480, 24.350], ["M9", 697.480, 30.350], ["M9", 697.480, 36.350], ["M9", 787.080, 24.350], ["M9", 787.080, 30.350], ["M9", 787.080, 36.350], ["M9", 792.680, 24.350], ["M9", 792.680, 30.350], ["M9", 792.680, 36.350], ["M9", 798.280, 24.350], ["M9", 798.280, 30.350], ["M9", 798.280, 36.350], ["M9", 36.680, 74.350], ["M9", 36.680, 80.350], ["M9", 36.680, 86.350], ["M9", 42.280, 74.350], ["M9", 42.280, 80.350], ["M9", 42.280, 86.350], ["M9", 47.880, 74.350], ["M9", 47.880, 80.350], ["M9", 47.880, 86.350], ["M9", 137.480, 74.350], ["M9", 137.480, 80.350], ["M9", 137.480, 86.350], ["M9", 143.080, 74.350], ["M9", 143.080, 80.350], ["M9", 143.080, 86.350], ["M9", 148.680, 74.350], ["M9", 148.680, 80.350], ["M9", 148.680, 86.350], ["M9", 238.280, 74.350], ["M9", 238.280, 80.350], ["M9", 238.280, 86.350], ["M9", 243.880, 74.350], ["M9", 243.880, 80.350], ["M9", 243.880, 86.350], ["M9", 249.480, 74.350], ["M9", 249.480, 80.350], ["M9", 249.480, 86.350], ["M9", 339.080, 74.350], ["M9", 339.080, 80.350], ["M9", 339.080, 86.350], ["M9", 344.680, 74.350], ["M9", 344.680, 80.350], ["M9", 344.680, 86.350], ["M9", 350.280, 74.350], ["M9", 350.280, 80.350], ["M9", 350.280, 86.350], ["M9", 439.880, 74.350], ["M9", 439.880, 80.350], ["M9", 439.880, 86.350], ["M9", 445.480, 74.350], ["M9", 445.480, 80.350], ["M9", 445.480, 86.350], ["M9", 451.080, 74.350], ["M9", 451.080, 80.350], ["M9", 451.080, 86.350], ["M9", 540.680, 74.350], ["M9", 540.680, 80.350], ["M9", 540.680, 86.350], ["M9", 546.280, 74.350], ["M9", 546.280, 80.350], ["M9", 546.280, 86.350], ["M9", 635.880, 74.350], ["M9", 635.880, 80.350], ["M9", 635.880, 86.350], ["M9", 641.480, 74.350], ["M9", 641.480, 80.350], ["M9", 641.480, 86.350], ["M9", 647.080, 74.350], ["M9", 647.080, 80.350], ["M9", 647.080, 86.350], ["M9", 736.680, 74.350], ["M9", 736.680, 80.350], ["M9", 736.680, 86.350], ["M9", 742.280, 74.350], ["M9", 742.280, 80.350], ["M9", 742.280, 86.350], ["M9", 747.880, 74.350], ["M9", 747.880, 80.350], ["M9", 747.880, 86.350], ["M9", 837.480, 74.350], ["M9", 837.480, 80.350], ["M9", 837.480, 86.350], ["M9", 843.080, 74.350], ["M9", 843.080, 80.350], ["M9", 843.080, 86.350], ["M9", 848.680, 74.350], ["M9", 848.680, 80.350], ["M9", 848.680, 86.350]]
