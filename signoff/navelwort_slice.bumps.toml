# Bump feed points of navelwort_slice on the M9 straps under each bump, written by flow/slice/pdn.tcl

[power]
sources.VDD = [["M9", 29.680, 27.320], ["M9", 29.680, 33.320], ["M9", 29.680, 39.320], ["M9", 37.680, 27.320], ["M9", 37.680, 33.320], ["M9", 37.680, 39.320], ["M9", 133.680, 27.320], ["M9", 133.680, 33.320], ["M9", 133.680, 39.320], ["M9", 141.680, 27.320], ["M9", 141.680, 33.320], ["M9", 141.680, 39.320], ["M9", 229.680, 27.320], ["M9", 229.680, 33.320], ["M9", 229.680, 39.320], ["M9", 237.680, 27.320], ["M9", 237.680, 33.320], ["M9", 237.680, 39.320], ["M9", 333.680, 27.320], ["M9", 333.680, 33.320], ["M9", 333.680, 39.320], ["M9", 341.680, 27.320], ["M9", 341.680, 33.320], ["M9", 341.680, 39.320], ["M9", 429.680, 27.320], ["M9", 429.680, 33.320], ["M9", 429.680, 39.320], ["M9", 437.680, 27.320], ["M9", 437.680, 33.320], ["M9", 437.680, 39.320], ["M9", 533.680, 27.320], ["M9", 533.680, 33.320], ["M9", 533.680, 39.320], ["M9", 541.680, 27.320], ["M9", 541.680, 33.320], ["M9", 541.680, 39.320], ["M9", 629.680, 27.320], ["M9", 629.680, 33.320], ["M9", 629.680, 39.320], ["M9", 637.680, 27.320], ["M9", 637.680, 33.320], ["M9", 637.680, 39.320], ["M9", 733.680, 27.320], ["M9", 733.680, 33.320], ["M9", 733.680, 39.320], ["M9", 741.680, 27.320], ["M9", 741.680, 33.320], ["M9", 741.680, 39.320], ["M9", 829.680, 27.320], ["M9", 829.680, 33.320], ["M9", 829.680, 39.320], ["M9", 837.680, 27.320], ["M9", 837.680, 33.320], ["M9", 837.680, 39.320], ["M9", 85.680, 77.320], ["M9", 85.680, 83.320], ["M9", 85.680, 89.320], ["M9", 93.680, 77.320], ["M9", 93.680, 83.320], ["M9", 93.680, 89.320], ["M9", 181.680, 77.320], ["M9", 181.680, 83.320], ["M9", 181.680, 89.320], ["M9", 189.680, 77.320], ["M9", 189.680, 83.320], ["M9", 189.680, 89.320], ["M9", 285.680, 77.320], ["M9", 285.680, 83.320], ["M9", 285.680, 89.320], ["M9", 293.680, 77.320], ["M9", 293.680, 83.320], ["M9", 293.680, 89.320], ["M9", 381.680, 77.320], ["M9", 381.680, 83.320], ["M9", 381.680, 89.320], ["M9", 389.680, 77.320], ["M9", 389.680, 83.320], ["M9", 389.680, 89.320], ["M9", 485.680, 77.320], ["M9", 485.680, 83.320], ["M9", 485.680, 89.320], ["M9", 493.680, 77.320], ["M9", 493.680, 83.320], ["M9", 493.680, 89.320], ["M9", 581.680, 77.320], ["M9", 581.680, 83.320], ["M9", 581.680, 89.320], ["M9", 589.680, 77.320], ["M9", 589.680, 83.320], ["M9", 589.680, 89.320], ["M9", 685.680, 77.320], ["M9", 685.680, 83.320], ["M9", 685.680, 89.320], ["M9", 693.680, 77.320], ["M9", 693.680, 83.320], ["M9", 693.680, 89.320], ["M9", 781.680, 77.320], ["M9", 781.680, 83.320], ["M9", 781.680, 89.320], ["M9", 789.680, 77.320], ["M9", 789.680, 83.320], ["M9", 789.680, 89.320], ["M9", 885.680, 77.320], ["M9", 885.680, 83.320], ["M9", 885.680, 89.320], ["M9", 893.680, 77.320], ["M9", 893.680, 83.320], ["M9", 893.680, 89.320]]
sources.VSS = [["M9", 83.080, 27.320], ["M9", 83.080, 33.320], ["M9", 83.080, 39.320], ["M9", 91.080, 27.320], ["M9", 91.080, 33.320], ["M9", 91.080, 39.320], ["M9", 179.080, 27.320], ["M9", 179.080, 33.320], ["M9", 179.080, 39.320], ["M9", 187.080, 27.320], ["M9", 187.080, 33.320], ["M9", 187.080, 39.320], ["M9", 283.080, 27.320], ["M9", 283.080, 33.320], ["M9", 283.080, 39.320], ["M9", 291.080, 27.320], ["M9", 291.080, 33.320], ["M9", 291.080, 39.320], ["M9", 379.080, 27.320], ["M9", 379.080, 33.320], ["M9", 379.080, 39.320], ["M9", 387.080, 27.320], ["M9", 387.080, 33.320], ["M9", 387.080, 39.320], ["M9", 483.080, 27.320], ["M9", 483.080, 33.320], ["M9", 483.080, 39.320], ["M9", 491.080, 27.320], ["M9", 491.080, 33.320], ["M9", 491.080, 39.320], ["M9", 579.080, 27.320], ["M9", 579.080, 33.320], ["M9", 579.080, 39.320], ["M9", 587.080, 27.320], ["M9", 587.080, 33.320], ["M9", 587.080, 39.320], ["M9", 683.080, 27.320], ["M9", 683.080, 33.320], ["M9", 683.080, 39.320], ["M9", 691.080, 27.320], ["M9", 691.080, 33.320], ["M9", 691.080, 39.320], ["M9", 779.080, 27.320], ["M9", 779.080, 33.320], ["M9", 779.080, 39.320], ["M9", 787.080, 27.320], ["M9", 787.080, 33.320], ["M9", 787.080, 39.320], ["M9", 883.080, 27.320], ["M9", 883.080, 33.320], ["M9", 883.080, 39.320], ["M9", 891.080, 27.320], ["M9", 891.080, 33.320], ["M9", 891.080, 39.320], ["M9", 35.080, 77.320], ["M9", 35.080, 83.320], ["M9", 35.080, 89.320], ["M9", 43.080, 77.320], ["M9", 43.080, 83.320], ["M9", 43.080, 89.320], ["M9", 131.080, 77.320], ["M9", 131.080, 83.320], ["M9", 131.080, 89.320], ["M9", 139.080, 77.320], ["M9", 139.080, 83.320], ["M9", 139.080, 89.320], ["M9", 235.080, 77.320], ["M9", 235.080, 83.320], ["M9", 235.080, 89.320], ["M9", 243.080, 77.320], ["M9", 243.080, 83.320], ["M9", 243.080, 89.320], ["M9", 331.080, 77.320], ["M9", 331.080, 83.320], ["M9", 331.080, 89.320], ["M9", 339.080, 77.320], ["M9", 339.080, 83.320], ["M9", 339.080, 89.320], ["M9", 435.080, 77.320], ["M9", 435.080, 83.320], ["M9", 435.080, 89.320], ["M9", 443.080, 77.320], ["M9", 443.080, 83.320], ["M9", 443.080, 89.320], ["M9", 531.080, 77.320], ["M9", 531.080, 83.320], ["M9", 531.080, 89.320], ["M9", 539.080, 77.320], ["M9", 539.080, 83.320], ["M9", 539.080, 89.320], ["M9", 635.080, 77.320], ["M9", 635.080, 83.320], ["M9", 635.080, 89.320], ["M9", 643.080, 77.320], ["M9", 643.080, 83.320], ["M9", 643.080, 89.320], ["M9", 731.080, 77.320], ["M9", 731.080, 83.320], ["M9", 731.080, 89.320], ["M9", 739.080, 77.320], ["M9", 739.080, 83.320], ["M9", 739.080, 89.320], ["M9", 835.080, 77.320], ["M9", 835.080, 83.320], ["M9", 835.080, 89.320], ["M9", 843.080, 77.320], ["M9", 843.080, 83.320], ["M9", 843.080, 89.320]]
