# Golconda-ABD drop analysis feed points, the compact outline

# Feed points, written by scripts/feed_points.py
[power]
sources.VDD = [
  ["TopMetal1", 118.08, 50.0], ["TopMetal1", 118.08, 150.0], ["TopMetal1", 118.08, 250.0], ["TopMetal1", 118.08, 350.0], ["TopMetal1", 118.08, 450.0],
  ["TopMetal1", 118.08, 550.0], ["TopMetal1", 118.08, 650.0], ["TopMetal1", 118.08, 750.0], ["TopMetal1", 118.08, 850.0], ["TopMetal1", 118.08, 950.0],
  ["TopMetal1", 118.08, 1050.0], ["TopMetal1", 118.08, 1150.0], ["TopMetal1", 118.08, 1250.0], ["TopMetal1", 118.08, 1350.0], ["TopMetal1", 118.08, 1450.0],
  ["TopMetal1", 269.28, 50.0], ["TopMetal1", 269.28, 150.0], ["TopMetal1", 269.28, 250.0], ["TopMetal1", 269.28, 350.0], ["TopMetal1", 269.28, 450.0],
  ["TopMetal1", 269.28, 550.0], ["TopMetal1", 269.28, 650.0], ["TopMetal1", 269.28, 750.0], ["TopMetal1", 269.28, 850.0], ["TopMetal1", 269.28, 950.0],
  ["TopMetal1", 269.28, 1050.0], ["TopMetal1", 269.28, 1150.0], ["TopMetal1", 269.28, 1250.0], ["TopMetal1", 269.28, 1350.0], ["TopMetal1", 269.28, 1450.0],
  ["TopMetal1", 420.48, 50.0], ["TopMetal1", 420.48, 150.0], ["TopMetal1", 420.48, 250.0], ["TopMetal1", 420.48, 350.0], ["TopMetal1", 420.48, 450.0],
  ["TopMetal1", 420.48, 550.0], ["TopMetal1", 420.48, 650.0], ["TopMetal1", 420.48, 750.0], ["TopMetal1", 420.48, 850.0], ["TopMetal1", 420.48, 950.0],
  ["TopMetal1", 420.48, 1050.0], ["TopMetal1", 420.48, 1150.0], ["TopMetal1", 420.48, 1250.0], ["TopMetal1", 420.48, 1350.0], ["TopMetal1", 420.48, 1450.0],
  ["TopMetal1", 571.68, 50.0], ["TopMetal1", 571.68, 150.0], ["TopMetal1", 571.68, 250.0], ["TopMetal1", 571.68, 350.0], ["TopMetal1", 571.68, 450.0],
  ["TopMetal1", 571.68, 550.0], ["TopMetal1", 571.68, 650.0], ["TopMetal1", 571.68, 750.0], ["TopMetal1", 571.68, 850.0], ["TopMetal1", 571.68, 950.0],
  ["TopMetal1", 571.68, 1050.0], ["TopMetal1", 571.68, 1150.0], ["TopMetal1", 571.68, 1250.0], ["TopMetal1", 571.68, 1350.0], ["TopMetal1", 571.68, 1450.0],
  ["TopMetal1", 722.88, 50.0], ["TopMetal1", 722.88, 150.0], ["TopMetal1", 722.88, 250.0], ["TopMetal1", 722.88, 350.0], ["TopMetal1", 722.88, 450.0],
  ["TopMetal1", 722.88, 550.0], ["TopMetal1", 722.88, 650.0], ["TopMetal1", 722.88, 750.0], ["TopMetal1", 722.88, 850.0], ["TopMetal1", 722.88, 950.0],
  ["TopMetal1", 722.88, 1050.0], ["TopMetal1", 722.88, 1150.0], ["TopMetal1", 722.88, 1250.0], ["TopMetal1", 722.88, 1350.0], ["TopMetal1", 722.88, 1450.0],
  ["TopMetal1", 874.08, 50.0], ["TopMetal1", 874.08, 150.0], ["TopMetal1", 874.08, 250.0], ["TopMetal1", 874.08, 350.0], ["TopMetal1", 874.08, 450.0],
  ["TopMetal1", 874.08, 550.0], ["TopMetal1", 874.08, 650.0], ["TopMetal1", 874.08, 750.0], ["TopMetal1", 874.08, 850.0], ["TopMetal1", 874.08, 950.0],
  ["TopMetal1", 874.08, 1050.0], ["TopMetal1", 874.08, 1150.0], ["TopMetal1", 874.08, 1250.0], ["TopMetal1", 874.08, 1350.0], ["TopMetal1", 874.08, 1450.0],
  ["TopMetal1", 1025.28, 50.0], ["TopMetal1", 1025.28, 150.0], ["TopMetal1", 1025.28, 250.0], ["TopMetal1", 1025.28, 350.0], ["TopMetal1", 1025.28, 450.0],
  ["TopMetal1", 1025.28, 550.0], ["TopMetal1", 1025.28, 650.0], ["TopMetal1", 1025.28, 750.0], ["TopMetal1", 1025.28, 850.0], ["TopMetal1", 1025.28, 950.0],
  ["TopMetal1", 1025.28, 1050.0], ["TopMetal1", 1025.28, 1150.0], ["TopMetal1", 1025.28, 1250.0], ["TopMetal1", 1025.28, 1350.0], ["TopMetal1", 1025.28, 1450.0],
  ["TopMetal1", 1176.48, 50.0], ["TopMetal1", 1176.48, 150.0], ["TopMetal1", 1176.48, 250.0], ["TopMetal1", 1176.48, 350.0], ["TopMetal1", 1176.48, 450.0],
  ["TopMetal1", 1176.48, 550.0], ["TopMetal1", 1176.48, 650.0], ["TopMetal1", 1176.48, 750.0], ["TopMetal1", 1176.48, 850.0], ["TopMetal1", 1176.48, 950.0],
  ["TopMetal1", 1176.48, 1050.0], ["TopMetal1", 1176.48, 1150.0], ["TopMetal1", 1176.48, 1250.0], ["TopMetal1", 1176.48, 1350.0], ["TopMetal1", 1176.48, 1450.0],
  ["TopMetal1", 1327.68, 50.0], ["TopMetal1", 1327.68, 150.0], ["TopMetal1", 1327.68, 250.0], ["TopMetal1", 1327.68, 350.0], ["TopMetal1", 1327.68, 450.0],
  ["TopMetal1", 1327.68, 550.0], ["TopMetal1", 1327.68, 650.0], ["TopMetal1", 1327.68, 750.0], ["TopMetal1", 1327.68, 850.0], ["TopMetal1", 1327.68, 950.0],
  ["TopMetal1", 1327.68, 1050.0], ["TopMetal1", 1327.68, 1150.0], ["TopMetal1", 1327.68, 1250.0], ["TopMetal1", 1327.68, 1350.0], ["TopMetal1", 1327.68, 1450.0],
  ["TopMetal1", 1478.88, 50.0], ["TopMetal1", 1478.88, 150.0], ["TopMetal1", 1478.88, 250.0], ["TopMetal1", 1478.88, 350.0], ["TopMetal1", 1478.88, 450.0],
  ["TopMetal1", 1478.88, 550.0], ["TopMetal1", 1478.88, 650.0], ["TopMetal1", 1478.88, 750.0], ["TopMetal1", 1478.88, 850.0], ["TopMetal1", 1478.88, 950.0],
  ["TopMetal1", 1478.88, 1050.0], ["TopMetal1", 1478.88, 1150.0], ["TopMetal1", 1478.88, 1250.0], ["TopMetal1", 1478.88, 1350.0], ["TopMetal1", 1478.88, 1450.0],
  ["TopMetal1", 1630.08, 50.0], ["TopMetal1", 1630.08, 150.0], ["TopMetal1", 1630.08, 250.0], ["TopMetal1", 1630.08, 350.0], ["TopMetal1", 1630.08, 450.0],
  ["TopMetal1", 1630.08, 550.0], ["TopMetal1", 1630.08, 650.0], ["TopMetal1", 1630.08, 750.0], ["TopMetal1", 1630.08, 850.0], ["TopMetal1", 1630.08, 950.0],
  ["TopMetal1", 1630.08, 1050.0], ["TopMetal1", 1630.08, 1150.0], ["TopMetal1", 1630.08, 1250.0], ["TopMetal1", 1630.08, 1350.0], ["TopMetal1", 1630.08, 1450.0],
  ["TopMetal1", 1781.28, 50.0], ["TopMetal1", 1781.28, 150.0], ["TopMetal1", 1781.28, 250.0], ["TopMetal1", 1781.28, 350.0], ["TopMetal1", 1781.28, 450.0],
  ["TopMetal1", 1781.28, 550.0], ["TopMetal1", 1781.28, 650.0], ["TopMetal1", 1781.28, 750.0], ["TopMetal1", 1781.28, 850.0], ["TopMetal1", 1781.28, 950.0],
  ["TopMetal1", 1781.28, 1050.0], ["TopMetal1", 1781.28, 1150.0], ["TopMetal1", 1781.28, 1250.0], ["TopMetal1", 1781.28, 1350.0], ["TopMetal1", 1781.28, 1450.0],
  ["TopMetal1", 1932.48, 50.0], ["TopMetal1", 1932.48, 150.0], ["TopMetal1", 1932.48, 250.0], ["TopMetal1", 1932.48, 350.0], ["TopMetal1", 1932.48, 450.0],
  ["TopMetal1", 1932.48, 550.0], ["TopMetal1", 1932.48, 650.0], ["TopMetal1", 1932.48, 750.0], ["TopMetal1", 1932.48, 850.0], ["TopMetal1", 1932.48, 950.0],
  ["TopMetal1", 1932.48, 1050.0], ["TopMetal1", 1932.48, 1150.0], ["TopMetal1", 1932.48, 1250.0], ["TopMetal1", 1932.48, 1350.0], ["TopMetal1", 1932.48, 1450.0],
  ["TopMetal1", 2083.68, 50.0], ["TopMetal1", 2083.68, 150.0], ["TopMetal1", 2083.68, 250.0], ["TopMetal1", 2083.68, 350.0], ["TopMetal1", 2083.68, 450.0],
  ["TopMetal1", 2083.68, 550.0], ["TopMetal1", 2083.68, 650.0], ["TopMetal1", 2083.68, 750.0], ["TopMetal1", 2083.68, 850.0], ["TopMetal1", 2083.68, 950.0],
  ["TopMetal1", 2083.68, 1050.0], ["TopMetal1", 2083.68, 1150.0], ["TopMetal1", 2083.68, 1250.0], ["TopMetal1", 2083.68, 1350.0], ["TopMetal1", 2083.68, 1450.0],
  ["TopMetal1", 2234.88, 50.0], ["TopMetal1", 2234.88, 150.0], ["TopMetal1", 2234.88, 250.0], ["TopMetal1", 2234.88, 350.0], ["TopMetal1", 2234.88, 450.0],
  ["TopMetal1", 2234.88, 550.0], ["TopMetal1", 2234.88, 650.0], ["TopMetal1", 2234.88, 750.0], ["TopMetal1", 2234.88, 850.0], ["TopMetal1", 2234.88, 950.0],
  ["TopMetal1", 2234.88, 1050.0], ["TopMetal1", 2234.88, 1150.0], ["TopMetal1", 2234.88, 1250.0], ["TopMetal1", 2234.88, 1350.0], ["TopMetal1", 2234.88, 1450.0],
  ["TopMetal1", 2386.08, 50.0], ["TopMetal1", 2386.08, 150.0], ["TopMetal1", 2386.08, 250.0], ["TopMetal1", 2386.08, 350.0], ["TopMetal1", 2386.08, 450.0],
  ["TopMetal1", 2386.08, 550.0], ["TopMetal1", 2386.08, 650.0], ["TopMetal1", 2386.08, 750.0], ["TopMetal1", 2386.08, 850.0], ["TopMetal1", 2386.08, 950.0],
  ["TopMetal1", 2386.08, 1050.0], ["TopMetal1", 2386.08, 1150.0], ["TopMetal1", 2386.08, 1250.0], ["TopMetal1", 2386.08, 1350.0], ["TopMetal1", 2386.08, 1450.0],
]
sources.VSS = [
  ["TopMetal1", 42.48, 100.0], ["TopMetal1", 42.48, 200.0], ["TopMetal1", 42.48, 300.0], ["TopMetal1", 42.48, 400.0], ["TopMetal1", 42.48, 500.0],
  ["TopMetal1", 42.48, 600.0], ["TopMetal1", 42.48, 700.0], ["TopMetal1", 42.48, 800.0], ["TopMetal1", 42.48, 900.0], ["TopMetal1", 42.48, 1000.0],
  ["TopMetal1", 42.48, 1100.0], ["TopMetal1", 42.48, 1200.0], ["TopMetal1", 42.48, 1300.0], ["TopMetal1", 42.48, 1400.0], ["TopMetal1", 193.68, 100.0],
  ["TopMetal1", 193.68, 200.0], ["TopMetal1", 193.68, 300.0], ["TopMetal1", 193.68, 400.0], ["TopMetal1", 193.68, 500.0], ["TopMetal1", 193.68, 600.0],
  ["TopMetal1", 193.68, 700.0], ["TopMetal1", 193.68, 800.0], ["TopMetal1", 193.68, 900.0], ["TopMetal1", 193.68, 1000.0], ["TopMetal1", 193.68, 1100.0],
  ["TopMetal1", 193.68, 1200.0], ["TopMetal1", 193.68, 1300.0], ["TopMetal1", 193.68, 1400.0], ["TopMetal1", 344.88, 100.0], ["TopMetal1", 344.88, 200.0],
  ["TopMetal1", 344.88, 300.0], ["TopMetal1", 344.88, 400.0], ["TopMetal1", 344.88, 500.0], ["TopMetal1", 344.88, 600.0], ["TopMetal1", 344.88, 700.0],
  ["TopMetal1", 344.88, 800.0], ["TopMetal1", 344.88, 900.0], ["TopMetal1", 344.88, 1000.0], ["TopMetal1", 344.88, 1100.0], ["TopMetal1", 344.88, 1200.0],
  ["TopMetal1", 344.88, 1300.0], ["TopMetal1", 344.88, 1400.0], ["TopMetal1", 496.08, 100.0], ["TopMetal1", 496.08, 200.0], ["TopMetal1", 496.08, 300.0],
  ["TopMetal1", 496.08, 400.0], ["TopMetal1", 496.08, 500.0], ["TopMetal1", 496.08, 600.0], ["TopMetal1", 496.08, 700.0], ["TopMetal1", 496.08, 800.0],
  ["TopMetal1", 496.08, 900.0], ["TopMetal1", 496.08, 1000.0], ["TopMetal1", 496.08, 1100.0], ["TopMetal1", 496.08, 1200.0], ["TopMetal1", 496.08, 1300.0],
  ["TopMetal1", 496.08, 1400.0], ["TopMetal1", 647.28, 100.0], ["TopMetal1", 647.28, 200.0], ["TopMetal1", 647.28, 300.0], ["TopMetal1", 647.28, 400.0],
  ["TopMetal1", 647.28, 500.0], ["TopMetal1", 647.28, 600.0], ["TopMetal1", 647.28, 700.0], ["TopMetal1", 647.28, 800.0], ["TopMetal1", 647.28, 900.0],
  ["TopMetal1", 647.28, 1000.0], ["TopMetal1", 647.28, 1100.0], ["TopMetal1", 647.28, 1200.0], ["TopMetal1", 647.28, 1300.0], ["TopMetal1", 647.28, 1400.0],
  ["TopMetal1", 798.48, 100.0], ["TopMetal1", 798.48, 200.0], ["TopMetal1", 798.48, 300.0], ["TopMetal1", 798.48, 400.0], ["TopMetal1", 798.48, 500.0],
  ["TopMetal1", 798.48, 600.0], ["TopMetal1", 798.48, 700.0], ["TopMetal1", 798.48, 800.0], ["TopMetal1", 798.48, 900.0], ["TopMetal1", 798.48, 1000.0],
  ["TopMetal1", 798.48, 1100.0], ["TopMetal1", 798.48, 1200.0], ["TopMetal1", 798.48, 1300.0], ["TopMetal1", 798.48, 1400.0], ["TopMetal1", 949.68, 100.0],
  ["TopMetal1", 949.68, 200.0], ["TopMetal1", 949.68, 300.0], ["TopMetal1", 949.68, 400.0], ["TopMetal1", 949.68, 500.0], ["TopMetal1", 949.68, 600.0],
  ["TopMetal1", 949.68, 700.0], ["TopMetal1", 949.68, 800.0], ["TopMetal1", 949.68, 900.0], ["TopMetal1", 949.68, 1000.0], ["TopMetal1", 949.68, 1100.0],
  ["TopMetal1", 949.68, 1200.0], ["TopMetal1", 949.68, 1300.0], ["TopMetal1", 949.68, 1400.0], ["TopMetal1", 1100.88, 100.0], ["TopMetal1", 1100.88, 200.0],
  ["TopMetal1", 1100.88, 300.0], ["TopMetal1", 1100.88, 400.0], ["TopMetal1", 1100.88, 500.0], ["TopMetal1", 1100.88, 600.0], ["TopMetal1", 1100.88, 700.0],
  ["TopMetal1", 1100.88, 800.0], ["TopMetal1", 1100.88, 900.0], ["TopMetal1", 1100.88, 1000.0], ["TopMetal1", 1100.88, 1100.0], ["TopMetal1", 1100.88, 1200.0],
  ["TopMetal1", 1100.88, 1300.0], ["TopMetal1", 1100.88, 1400.0], ["TopMetal1", 1252.08, 100.0], ["TopMetal1", 1252.08, 200.0], ["TopMetal1", 1252.08, 300.0],
  ["TopMetal1", 1252.08, 400.0], ["TopMetal1", 1252.08, 500.0], ["TopMetal1", 1252.08, 600.0], ["TopMetal1", 1252.08, 700.0], ["TopMetal1", 1252.08, 800.0],
  ["TopMetal1", 1252.08, 900.0], ["TopMetal1", 1252.08, 1000.0], ["TopMetal1", 1252.08, 1100.0], ["TopMetal1", 1252.08, 1200.0], ["TopMetal1", 1252.08, 1300.0],
  ["TopMetal1", 1252.08, 1400.0], ["TopMetal1", 1403.28, 100.0], ["TopMetal1", 1403.28, 200.0], ["TopMetal1", 1403.28, 300.0], ["TopMetal1", 1403.28, 400.0],
  ["TopMetal1", 1403.28, 500.0], ["TopMetal1", 1403.28, 600.0], ["TopMetal1", 1403.28, 700.0], ["TopMetal1", 1403.28, 800.0], ["TopMetal1", 1403.28, 900.0],
  ["TopMetal1", 1403.28, 1000.0], ["TopMetal1", 1403.28, 1100.0], ["TopMetal1", 1403.28, 1200.0], ["TopMetal1", 1403.28, 1300.0], ["TopMetal1", 1403.28, 1400.0],
  ["TopMetal1", 1554.48, 100.0], ["TopMetal1", 1554.48, 200.0], ["TopMetal1", 1554.48, 300.0], ["TopMetal1", 1554.48, 400.0], ["TopMetal1", 1554.48, 500.0],
  ["TopMetal1", 1554.48, 600.0], ["TopMetal1", 1554.48, 700.0], ["TopMetal1", 1554.48, 800.0], ["TopMetal1", 1554.48, 900.0], ["TopMetal1", 1554.48, 1000.0],
  ["TopMetal1", 1554.48, 1100.0], ["TopMetal1", 1554.48, 1200.0], ["TopMetal1", 1554.48, 1300.0], ["TopMetal1", 1554.48, 1400.0], ["TopMetal1", 1705.68, 100.0],
  ["TopMetal1", 1705.68, 200.0], ["TopMetal1", 1705.68, 300.0], ["TopMetal1", 1705.68, 400.0], ["TopMetal1", 1705.68, 500.0], ["TopMetal1", 1705.68, 600.0],
  ["TopMetal1", 1705.68, 700.0], ["TopMetal1", 1705.68, 800.0], ["TopMetal1", 1705.68, 900.0], ["TopMetal1", 1705.68, 1000.0], ["TopMetal1", 1705.68, 1100.0],
  ["TopMetal1", 1705.68, 1200.0], ["TopMetal1", 1705.68, 1300.0], ["TopMetal1", 1705.68, 1400.0], ["TopMetal1", 1856.88, 100.0], ["TopMetal1", 1856.88, 200.0],
  ["TopMetal1", 1856.88, 300.0], ["TopMetal1", 1856.88, 400.0], ["TopMetal1", 1856.88, 500.0], ["TopMetal1", 1856.88, 600.0], ["TopMetal1", 1856.88, 700.0],
  ["TopMetal1", 1856.88, 800.0], ["TopMetal1", 1856.88, 900.0], ["TopMetal1", 1856.88, 1000.0], ["TopMetal1", 1856.88, 1100.0], ["TopMetal1", 1856.88, 1200.0],
  ["TopMetal1", 1856.88, 1300.0], ["TopMetal1", 1856.88, 1400.0], ["TopMetal1", 2008.08, 100.0], ["TopMetal1", 2008.08, 200.0], ["TopMetal1", 2008.08, 300.0],
  ["TopMetal1", 2008.08, 400.0], ["TopMetal1", 2008.08, 500.0], ["TopMetal1", 2008.08, 600.0], ["TopMetal1", 2008.08, 700.0], ["TopMetal1", 2008.08, 800.0],
  ["TopMetal1", 2008.08, 900.0], ["TopMetal1", 2008.08, 1000.0], ["TopMetal1", 2008.08, 1100.0], ["TopMetal1", 2008.08, 1200.0], ["TopMetal1", 2008.08, 1300.0],
  ["TopMetal1", 2008.08, 1400.0], ["TopMetal1", 2159.28, 100.0], ["TopMetal1", 2159.28, 200.0], ["TopMetal1", 2159.28, 300.0], ["TopMetal1", 2159.28, 400.0],
  ["TopMetal1", 2159.28, 500.0], ["TopMetal1", 2159.28, 600.0], ["TopMetal1", 2159.28, 700.0], ["TopMetal1", 2159.28, 800.0], ["TopMetal1", 2159.28, 900.0],
  ["TopMetal1", 2159.28, 1000.0], ["TopMetal1", 2159.28, 1100.0], ["TopMetal1", 2159.28, 1200.0], ["TopMetal1", 2159.28, 1300.0], ["TopMetal1", 2159.28, 1400.0],
  ["TopMetal1", 2310.48, 100.0], ["TopMetal1", 2310.48, 200.0], ["TopMetal1", 2310.48, 300.0], ["TopMetal1", 2310.48, 400.0], ["TopMetal1", 2310.48, 500.0],
  ["TopMetal1", 2310.48, 600.0], ["TopMetal1", 2310.48, 700.0], ["TopMetal1", 2310.48, 800.0], ["TopMetal1", 2310.48, 900.0], ["TopMetal1", 2310.48, 1000.0],
  ["TopMetal1", 2310.48, 1100.0], ["TopMetal1", 2310.48, 1200.0], ["TopMetal1", 2310.48, 1300.0], ["TopMetal1", 2310.48, 1400.0], ["TopMetal1", 2461.68, 100.0],
  ["TopMetal1", 2461.68, 200.0], ["TopMetal1", 2461.68, 300.0], ["TopMetal1", 2461.68, 400.0], ["TopMetal1", 2461.68, 500.0], ["TopMetal1", 2461.68, 600.0],
  ["TopMetal1", 2461.68, 700.0], ["TopMetal1", 2461.68, 800.0], ["TopMetal1", 2461.68, 900.0], ["TopMetal1", 2461.68, 1000.0], ["TopMetal1", 2461.68, 1100.0],
  ["TopMetal1", 2461.68, 1200.0], ["TopMetal1", 2461.68, 1300.0], ["TopMetal1", 2461.68, 1400.0],
]
