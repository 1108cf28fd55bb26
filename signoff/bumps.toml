# bump feed points for the drop analysis, written by make signoff-bumps (flow/bumps.tcl) from the final layout
[power]
sources.VDD = [["M9", 31.280, 28.400], ["M9", 31.280, 34.400], ["M9", 31.280, 40.400], ["M9", 18.780, 28.400], ["M9", 18.780, 34.400], ["M9", 18.780, 40.400], ["M9", 81.280, 78.400], ["M9", 81.280, 84.400], ["M9", 81.280, 90.400], ["M9", 68.780, 78.400], ["M9", 68.780, 84.400], ["M9", 68.780, 90.400], ["M9", 131.280, 28.400], ["M9", 131.280, 34.400], ["M9", 131.280, 40.400], ["M9", 118.780, 28.400], ["M9", 118.780, 34.400], ["M9", 118.780, 40.400], ["M9", 181.280, 78.400], ["M9", 181.280, 84.400], ["M9", 181.280, 90.400], ["M9", 168.780, 78.400], ["M9", 168.780, 84.400], ["M9", 168.780, 90.400], ["M9", 231.280, 28.400], ["M9", 231.280, 34.400], ["M9", 231.280, 40.400], ["M9", 218.780, 28.400], ["M9", 218.780, 34.400], ["M9", 218.780, 40.400], ["M9", 281.280, 78.400], ["M9", 281.280, 84.400], ["M9", 281.280, 90.400], ["M9", 268.780, 78.400], ["M9", 268.780, 84.400], ["M9", 268.780, 90.400]]
sources.VSS = [["M9", 28.080, 78.400], ["M9", 28.080, 84.400], ["M9", 28.080, 90.400], ["M9", 15.580, 78.400], ["M9", 15.580, 84.400], ["M9", 15.580, 90.400], ["M9", 78.080, 28.400], ["M9", 78.080, 34.400], ["M9", 78.080, 40.400], ["M9", 65.580, 28.400], ["M9", 65.580, 34.400], ["M9", 65.580, 40.400], ["M9", 128.080, 78.400], ["M9", 128.080, 84.400], ["M9", 128.080, 90.400], ["M9", 115.580, 78.400], ["M9", 115.580, 84.400], ["M9", 115.580, 90.400], ["M9", 178.080, 28.400], ["M9", 178.080, 34.400], ["M9", 178.080, 40.400], ["M9", 165.580, 28.400], ["M9", 165.580, 34.400], ["M9", 165.580, 40.400], ["M9", 228.080, 78.400], ["M9", 228.080, 84.400], ["M9", 228.080, 90.400], ["M9", 215.580, 78.400], ["M9", 215.580, 84.400], ["M9", 215.580, 90.400], ["M9", 278.080, 28.400], ["M9", 278.080, 34.400], ["M9", 278.080, 40.400], ["M9", 265.580, 28.400], ["M9", 265.580, 34.400], ["M9", 265.580, 40.400]]
