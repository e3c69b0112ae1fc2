# Golconda-ABD drop analysis feed points, release 1.2's outline

# Feed points, written by scripts/feed_points.py
[power]
sources.VDD = [
  ["TopMetal1", 13.04, 750.0], ["TopMetal1", 13.04, 950.0], ["TopMetal1", 13.04, 1050.0], ["TopMetal1", 13.04, 1150.0], ["TopMetal1", 13.04, 1250.0],
  ["TopMetal1", 13.04, 1350.0], ["TopMetal1", 13.04, 1450.0], ["TopMetal1", 13.04, 1550.0], ["TopMetal1", 61.0, 50.0], ["TopMetal1", 61.0, 150.0],
  ["TopMetal1", 61.0, 250.0], ["TopMetal1", 61.0, 350.0], ["TopMetal1", 61.0, 450.0], ["TopMetal1", 61.0, 550.0], ["TopMetal1", 61.0, 650.0],
  ["TopMetal1", 61.0, 750.0], ["TopMetal1", 61.0, 850.0], ["TopMetal1", 61.0, 950.0], ["TopMetal1", 61.0, 1050.0], ["TopMetal1", 61.0, 1150.0],
  ["TopMetal1", 61.0, 1250.0], ["TopMetal1", 61.0, 1350.0], ["TopMetal1", 61.0, 1450.0], ["TopMetal1", 61.0, 1550.0], ["TopMetal1", 136.6, 50.0],
  ["TopMetal1", 136.6, 150.0], ["TopMetal1", 136.6, 250.0], ["TopMetal1", 136.6, 350.0], ["TopMetal1", 136.6, 450.0], ["TopMetal1", 136.6, 550.0],
  ["TopMetal1", 136.6, 650.0], ["TopMetal1", 136.6, 750.0], ["TopMetal1", 136.6, 850.0], ["TopMetal1", 136.6, 950.0], ["TopMetal1", 136.6, 1050.0],
  ["TopMetal1", 136.6, 1150.0], ["TopMetal1", 136.6, 1250.0], ["TopMetal1", 136.6, 1350.0], ["TopMetal1", 136.6, 1450.0], ["TopMetal1", 136.6, 1550.0],
  ["TopMetal1", 212.2, 50.0], ["TopMetal1", 212.2, 150.0], ["TopMetal1", 212.2, 250.0], ["TopMetal1", 212.2, 350.0], ["TopMetal1", 212.2, 450.0],
  ["TopMetal1", 212.2, 550.0], ["TopMetal1", 212.2, 650.0], ["TopMetal1", 212.2, 750.0], ["TopMetal1", 212.2, 850.0], ["TopMetal1", 212.2, 950.0],
  ["TopMetal1", 212.2, 1050.0], ["TopMetal1", 212.2, 1150.0], ["TopMetal1", 212.2, 1250.0], ["TopMetal1", 212.2, 1350.0], ["TopMetal1", 212.2, 1450.0],
  ["TopMetal1", 212.2, 1550.0], ["TopMetal1", 287.8, 50.0], ["TopMetal1", 287.8, 150.0], ["TopMetal1", 287.8, 250.0], ["TopMetal1", 287.8, 350.0],
  ["TopMetal1", 287.8, 450.0], ["TopMetal1", 287.8, 550.0], ["TopMetal1", 287.8, 650.0], ["TopMetal1", 287.8, 750.0], ["TopMetal1", 287.8, 850.0],
  ["TopMetal1", 287.8, 950.0], ["TopMetal1", 287.8, 1050.0], ["TopMetal1", 287.8, 1150.0], ["TopMetal1", 287.8, 1250.0], ["TopMetal1", 287.8, 1350.0],
  ["TopMetal1", 287.8, 1450.0], ["TopMetal1", 287.8, 1550.0], ["TopMetal1", 363.4, 50.0], ["TopMetal1", 363.4, 150.0], ["TopMetal1", 363.4, 250.0],
  ["TopMetal1", 363.4, 350.0], ["TopMetal1", 363.4, 450.0], ["TopMetal1", 363.4, 550.0], ["TopMetal1", 363.4, 650.0], ["TopMetal1", 363.4, 750.0],
  ["TopMetal1", 363.4, 850.0], ["TopMetal1", 363.4, 950.0], ["TopMetal1", 363.4, 1050.0], ["TopMetal1", 363.4, 1150.0], ["TopMetal1", 363.4, 1250.0],
  ["TopMetal1", 363.4, 1350.0], ["TopMetal1", 363.4, 1450.0], ["TopMetal1", 363.4, 1550.0], ["TopMetal1", 439.0, 50.0], ["TopMetal1", 439.0, 150.0],
  ["TopMetal1", 439.0, 250.0], ["TopMetal1", 439.0, 350.0], ["TopMetal1", 439.0, 450.0], ["TopMetal1", 439.0, 550.0], ["TopMetal1", 439.0, 650.0],
  ["TopMetal1", 439.0, 750.0], ["TopMetal1", 439.0, 850.0], ["TopMetal1", 439.0, 950.0], ["TopMetal1", 439.0, 1050.0], ["TopMetal1", 439.0, 1150.0],
  ["TopMetal1", 439.0, 1250.0], ["TopMetal1", 439.0, 1350.0], ["TopMetal1", 439.0, 1450.0], ["TopMetal1", 439.0, 1550.0], ["TopMetal1", 514.6, 50.0],
  ["TopMetal1", 514.6, 150.0], ["TopMetal1", 514.6, 250.0], ["TopMetal1", 514.6, 350.0], ["TopMetal1", 514.6, 450.0], ["TopMetal1", 514.6, 550.0],
  ["TopMetal1", 514.6, 650.0], ["TopMetal1", 514.6, 750.0], ["TopMetal1", 514.6, 850.0], ["TopMetal1", 514.6, 950.0], ["TopMetal1", 514.6, 1050.0],
  ["TopMetal1", 514.6, 1150.0], ["TopMetal1", 514.6, 1250.0], ["TopMetal1", 514.6, 1350.0], ["TopMetal1", 514.6, 1450.0], ["TopMetal1", 514.6, 1550.0],
  ["TopMetal1", 590.2, 50.0], ["TopMetal1", 590.2, 150.0], ["TopMetal1", 590.2, 250.0], ["TopMetal1", 590.2, 350.0], ["TopMetal1", 590.2, 450.0],
  ["TopMetal1", 590.2, 550.0], ["TopMetal1", 590.2, 650.0], ["TopMetal1", 590.2, 750.0], ["TopMetal1", 590.2, 850.0], ["TopMetal1", 590.2, 950.0],
  ["TopMetal1", 590.2, 1050.0], ["TopMetal1", 590.2, 1150.0], ["TopMetal1", 590.2, 1250.0], ["TopMetal1", 590.2, 1350.0], ["TopMetal1", 590.2, 1450.0],
  ["TopMetal1", 590.2, 1550.0], ["TopMetal1", 665.8, 50.0], ["TopMetal1", 665.8, 150.0], ["TopMetal1", 665.8, 250.0], ["TopMetal1", 665.8, 350.0],
  ["TopMetal1", 665.8, 450.0], ["TopMetal1", 665.8, 550.0], ["TopMetal1", 665.8, 650.0], ["TopMetal1", 665.8, 750.0], ["TopMetal1", 665.8, 850.0],
  ["TopMetal1", 665.8, 950.0], ["TopMetal1", 665.8, 1050.0], ["TopMetal1", 665.8, 1150.0], ["TopMetal1", 665.8, 1250.0], ["TopMetal1", 665.8, 1350.0],
  ["TopMetal1", 665.8, 1450.0], ["TopMetal1", 665.8, 1550.0], ["TopMetal1", 741.4, 50.0], ["TopMetal1", 741.4, 150.0], ["TopMetal1", 741.4, 250.0],
  ["TopMetal1", 741.4, 350.0], ["TopMetal1", 741.4, 450.0], ["TopMetal1", 741.4, 550.0], ["TopMetal1", 741.4, 650.0], ["TopMetal1", 741.4, 750.0],
  ["TopMetal1", 741.4, 850.0], ["TopMetal1", 741.4, 950.0], ["TopMetal1", 741.4, 1050.0], ["TopMetal1", 741.4, 1150.0], ["TopMetal1", 741.4, 1250.0],
  ["TopMetal1", 741.4, 1350.0], ["TopMetal1", 741.4, 1450.0], ["TopMetal1", 741.4, 1550.0], ["TopMetal1", 817.0, 50.0], ["TopMetal1", 817.0, 150.0],
  ["TopMetal1", 817.0, 250.0], ["TopMetal1", 817.0, 350.0], ["TopMetal1", 817.0, 450.0], ["TopMetal1", 817.0, 550.0], ["TopMetal1", 817.0, 650.0],
  ["TopMetal1", 817.0, 750.0], ["TopMetal1", 817.0, 850.0], ["TopMetal1", 817.0, 950.0], ["TopMetal1", 817.0, 1050.0], ["TopMetal1", 817.0, 1150.0],
  ["TopMetal1", 817.0, 1250.0], ["TopMetal1", 817.0, 1350.0], ["TopMetal1", 817.0, 1450.0], ["TopMetal1", 817.0, 1550.0], ["TopMetal1", 892.6, 50.0],
  ["TopMetal1", 892.6, 150.0], ["TopMetal1", 892.6, 250.0], ["TopMetal1", 892.6, 350.0], ["TopMetal1", 892.6, 450.0], ["TopMetal1", 892.6, 550.0],
  ["TopMetal1", 892.6, 650.0], ["TopMetal1", 892.6, 750.0], ["TopMetal1", 892.6, 850.0], ["TopMetal1", 892.6, 950.0], ["TopMetal1", 892.6, 1050.0],
  ["TopMetal1", 892.6, 1150.0], ["TopMetal1", 892.6, 1250.0], ["TopMetal1", 892.6, 1350.0], ["TopMetal1", 892.6, 1450.0], ["TopMetal1", 892.6, 1550.0],
  ["TopMetal1", 968.2, 50.0], ["TopMetal1", 968.2, 150.0], ["TopMetal1", 968.2, 250.0], ["TopMetal1", 968.2, 350.0], ["TopMetal1", 968.2, 450.0],
  ["TopMetal1", 968.2, 550.0], ["TopMetal1", 968.2, 650.0], ["TopMetal1", 968.2, 750.0], ["TopMetal1", 968.2, 850.0], ["TopMetal1", 968.2, 950.0],
  ["TopMetal1", 968.2, 1050.0], ["TopMetal1", 968.2, 1150.0], ["TopMetal1", 968.2, 1250.0], ["TopMetal1", 968.2, 1350.0], ["TopMetal1", 968.2, 1450.0],
  ["TopMetal1", 968.2, 1550.0], ["TopMetal1", 1043.8, 50.0], ["TopMetal1", 1043.8, 150.0], ["TopMetal1", 1043.8, 250.0], ["TopMetal1", 1043.8, 350.0],
  ["TopMetal1", 1043.8, 450.0], ["TopMetal1", 1043.8, 550.0], ["TopMetal1", 1043.8, 650.0], ["TopMetal1", 1043.8, 750.0], ["TopMetal1", 1043.8, 850.0],
  ["TopMetal1", 1043.8, 950.0], ["TopMetal1", 1043.8, 1050.0], ["TopMetal1", 1043.8, 1150.0], ["TopMetal1", 1043.8, 1250.0], ["TopMetal1", 1043.8, 1350.0],
  ["TopMetal1", 1043.8, 1450.0], ["TopMetal1", 1043.8, 1550.0], ["TopMetal1", 1119.4, 50.0], ["TopMetal1", 1119.4, 150.0], ["TopMetal1", 1119.4, 250.0],
  ["TopMetal1", 1119.4, 350.0], ["TopMetal1", 1119.4, 450.0], ["TopMetal1", 1119.4, 550.0], ["TopMetal1", 1119.4, 650.0], ["TopMetal1", 1119.4, 750.0],
  ["TopMetal1", 1119.4, 850.0], ["TopMetal1", 1119.4, 950.0], ["TopMetal1", 1119.4, 1050.0], ["TopMetal1", 1119.4, 1150.0], ["TopMetal1", 1119.4, 1250.0],
  ["TopMetal1", 1119.4, 1350.0], ["TopMetal1", 1119.4, 1450.0], ["TopMetal1", 1119.4, 1550.0], ["TopMetal1", 1195.0, 50.0], ["TopMetal1", 1195.0, 150.0],
  ["TopMetal1", 1195.0, 250.0], ["TopMetal1", 1195.0, 350.0], ["TopMetal1", 1195.0, 450.0], ["TopMetal1", 1195.0, 550.0], ["TopMetal1", 1195.0, 650.0],
  ["TopMetal1", 1195.0, 750.0], ["TopMetal1", 1195.0, 850.0], ["TopMetal1", 1195.0, 950.0], ["TopMetal1", 1195.0, 1050.0], ["TopMetal1", 1195.0, 1150.0],
  ["TopMetal1", 1195.0, 1250.0], ["TopMetal1", 1195.0, 1350.0], ["TopMetal1", 1195.0, 1450.0], ["TopMetal1", 1195.0, 1550.0], ["TopMetal1", 1270.6, 50.0],
  ["TopMetal1", 1270.6, 150.0], ["TopMetal1", 1270.6, 250.0], ["TopMetal1", 1270.6, 350.0], ["TopMetal1", 1270.6, 450.0], ["TopMetal1", 1270.6, 550.0],
  ["TopMetal1", 1270.6, 650.0], ["TopMetal1", 1270.6, 750.0], ["TopMetal1", 1270.6, 850.0], ["TopMetal1", 1270.6, 950.0], ["TopMetal1", 1270.6, 1050.0],
  ["TopMetal1", 1270.6, 1150.0], ["TopMetal1", 1270.6, 1250.0], ["TopMetal1", 1270.6, 1350.0], ["TopMetal1", 1270.6, 1450.0], ["TopMetal1", 1270.6, 1550.0],
  ["TopMetal1", 1346.2, 50.0], ["TopMetal1", 1346.2, 150.0], ["TopMetal1", 1346.2, 250.0], ["TopMetal1", 1346.2, 350.0], ["TopMetal1", 1346.2, 450.0],
  ["TopMetal1", 1346.2, 550.0], ["TopMetal1", 1346.2, 650.0], ["TopMetal1", 1346.2, 750.0], ["TopMetal1", 1346.2, 850.0], ["TopMetal1", 1346.2, 950.0],
  ["TopMetal1", 1346.2, 1050.0], ["TopMetal1", 1346.2, 1150.0], ["TopMetal1", 1346.2, 1250.0], ["TopMetal1", 1346.2, 1350.0], ["TopMetal1", 1346.2, 1450.0],
  ["TopMetal1", 1346.2, 1550.0], ["TopMetal1", 1421.8, 50.0], ["TopMetal1", 1421.8, 150.0], ["TopMetal1", 1421.8, 250.0], ["TopMetal1", 1421.8, 350.0],
  ["TopMetal1", 1421.8, 450.0], ["TopMetal1", 1421.8, 550.0], ["TopMetal1", 1421.8, 650.0], ["TopMetal1", 1421.8, 750.0], ["TopMetal1", 1421.8, 850.0],
  ["TopMetal1", 1421.8, 950.0], ["TopMetal1", 1421.8, 1050.0], ["TopMetal1", 1421.8, 1150.0], ["TopMetal1", 1421.8, 1250.0], ["TopMetal1", 1421.8, 1350.0],
  ["TopMetal1", 1421.8, 1450.0], ["TopMetal1", 1421.8, 1550.0], ["TopMetal1", 1497.4, 50.0], ["TopMetal1", 1497.4, 150.0], ["TopMetal1", 1497.4, 250.0],
  ["TopMetal1", 1497.4, 350.0], ["TopMetal1", 1497.4, 450.0], ["TopMetal1", 1497.4, 550.0], ["TopMetal1", 1497.4, 650.0], ["TopMetal1", 1497.4, 750.0],
  ["TopMetal1", 1497.4, 850.0], ["TopMetal1", 1497.4, 950.0], ["TopMetal1", 1497.4, 1050.0], ["TopMetal1", 1497.4, 1150.0], ["TopMetal1", 1497.4, 1250.0],
  ["TopMetal1", 1497.4, 1350.0], ["TopMetal1", 1497.4, 1450.0], ["TopMetal1", 1497.4, 1550.0], ["TopMetal1", 1573.0, 50.0], ["TopMetal1", 1573.0, 150.0],
  ["TopMetal1", 1573.0, 250.0], ["TopMetal1", 1573.0, 350.0], ["TopMetal1", 1573.0, 450.0], ["TopMetal1", 1573.0, 550.0], ["TopMetal1", 1573.0, 650.0],
  ["TopMetal1", 1573.0, 750.0], ["TopMetal1", 1573.0, 850.0], ["TopMetal1", 1573.0, 950.0], ["TopMetal1", 1573.0, 1050.0], ["TopMetal1", 1573.0, 1150.0],
  ["TopMetal1", 1573.0, 1250.0], ["TopMetal1", 1573.0, 1350.0], ["TopMetal1", 1573.0, 1450.0], ["TopMetal1", 1573.0, 1550.0], ["TopMetal1", 1648.6, 50.0],
  ["TopMetal1", 1648.6, 150.0], ["TopMetal1", 1648.6, 250.0], ["TopMetal1", 1648.6, 350.0], ["TopMetal1", 1648.6, 450.0], ["TopMetal1", 1648.6, 550.0],
  ["TopMetal1", 1648.6, 650.0], ["TopMetal1", 1648.6, 750.0], ["TopMetal1", 1648.6, 850.0], ["TopMetal1", 1648.6, 950.0], ["TopMetal1", 1648.6, 1050.0],
  ["TopMetal1", 1648.6, 1150.0], ["TopMetal1", 1648.6, 1250.0], ["TopMetal1", 1648.6, 1350.0], ["TopMetal1", 1648.6, 1450.0], ["TopMetal1", 1648.6, 1550.0],
  ["TopMetal1", 1724.2, 50.0], ["TopMetal1", 1724.2, 150.0], ["TopMetal1", 1724.2, 250.0], ["TopMetal1", 1724.2, 350.0], ["TopMetal1", 1724.2, 450.0],
  ["TopMetal1", 1724.2, 550.0], ["TopMetal1", 1724.2, 650.0], ["TopMetal1", 1724.2, 750.0], ["TopMetal1", 1724.2, 850.0], ["TopMetal1", 1724.2, 950.0],
  ["TopMetal1", 1724.2, 1050.0], ["TopMetal1", 1724.2, 1150.0], ["TopMetal1", 1724.2, 1250.0], ["TopMetal1", 1724.2, 1350.0], ["TopMetal1", 1724.2, 1450.0],
  ["TopMetal1", 1724.2, 1550.0], ["TopMetal1", 1799.8, 50.0], ["TopMetal1", 1799.8, 150.0], ["TopMetal1", 1799.8, 250.0], ["TopMetal1", 1799.8, 350.0],
  ["TopMetal1", 1799.8, 450.0], ["TopMetal1", 1799.8, 550.0], ["TopMetal1", 1799.8, 650.0], ["TopMetal1", 1799.8, 750.0], ["TopMetal1", 1799.8, 850.0],
  ["TopMetal1", 1799.8, 950.0], ["TopMetal1", 1799.8, 1050.0], ["TopMetal1", 1799.8, 1150.0], ["TopMetal1", 1799.8, 1250.0], ["TopMetal1", 1799.8, 1350.0],
  ["TopMetal1", 1799.8, 1450.0], ["TopMetal1", 1799.8, 1550.0], ["TopMetal1", 1875.4, 50.0], ["TopMetal1", 1875.4, 150.0], ["TopMetal1", 1875.4, 250.0],
  ["TopMetal1", 1875.4, 350.0], ["TopMetal1", 1875.4, 450.0], ["TopMetal1", 1875.4, 550.0], ["TopMetal1", 1875.4, 650.0], ["TopMetal1", 1875.4, 750.0],
  ["TopMetal1", 1875.4, 850.0], ["TopMetal1", 1875.4, 950.0], ["TopMetal1", 1875.4, 1050.0], ["TopMetal1", 1875.4, 1150.0], ["TopMetal1", 1875.4, 1250.0],
  ["TopMetal1", 1875.4, 1350.0], ["TopMetal1", 1875.4, 1450.0], ["TopMetal1", 1875.4, 1550.0], ["TopMetal1", 1951.0, 50.0], ["TopMetal1", 1951.0, 150.0],
  ["TopMetal1", 1951.0, 250.0], ["TopMetal1", 1951.0, 350.0], ["TopMetal1", 1951.0, 450.0], ["TopMetal1", 1951.0, 550.0], ["TopMetal1", 1951.0, 650.0],
  ["TopMetal1", 1951.0, 750.0], ["TopMetal1", 1951.0, 850.0], ["TopMetal1", 1951.0, 950.0], ["TopMetal1", 1951.0, 1050.0], ["TopMetal1", 1951.0, 1150.0],
  ["TopMetal1", 1951.0, 1250.0], ["TopMetal1", 1951.0, 1350.0], ["TopMetal1", 1951.0, 1450.0], ["TopMetal1", 1951.0, 1550.0], ["TopMetal1", 2026.6, 50.0],
  ["TopMetal1", 2026.6, 150.0], ["TopMetal1", 2026.6, 250.0], ["TopMetal1", 2026.6, 350.0], ["TopMetal1", 2026.6, 450.0], ["TopMetal1", 2026.6, 550.0],
  ["TopMetal1", 2026.6, 650.0], ["TopMetal1", 2026.6, 750.0], ["TopMetal1", 2026.6, 850.0], ["TopMetal1", 2026.6, 950.0], ["TopMetal1", 2026.6, 1050.0],
  ["TopMetal1", 2026.6, 1150.0], ["TopMetal1", 2026.6, 1250.0], ["TopMetal1", 2026.6, 1350.0], ["TopMetal1", 2026.6, 1450.0], ["TopMetal1", 2026.6, 1550.0],
  ["TopMetal1", 2102.2, 50.0], ["TopMetal1", 2102.2, 150.0], ["TopMetal1", 2102.2, 250.0], ["TopMetal1", 2102.2, 350.0], ["TopMetal1", 2102.2, 450.0],
  ["TopMetal1", 2102.2, 550.0], ["TopMetal1", 2102.2, 650.0], ["TopMetal1", 2102.2, 750.0], ["TopMetal1", 2102.2, 850.0], ["TopMetal1", 2102.2, 950.0],
  ["TopMetal1", 2102.2, 1050.0], ["TopMetal1", 2102.2, 1150.0], ["TopMetal1", 2102.2, 1250.0], ["TopMetal1", 2102.2, 1350.0], ["TopMetal1", 2102.2, 1450.0],
  ["TopMetal1", 2102.2, 1550.0], ["TopMetal1", 2177.8, 50.0], ["TopMetal1", 2177.8, 150.0], ["TopMetal1", 2177.8, 250.0], ["TopMetal1", 2177.8, 350.0],
  ["TopMetal1", 2177.8, 450.0], ["TopMetal1", 2177.8, 550.0], ["TopMetal1", 2177.8, 650.0], ["TopMetal1", 2177.8, 750.0], ["TopMetal1", 2177.8, 850.0],
  ["TopMetal1", 2177.8, 950.0], ["TopMetal1", 2177.8, 1050.0], ["TopMetal1", 2177.8, 1150.0], ["TopMetal1", 2177.8, 1250.0], ["TopMetal1", 2177.8, 1350.0],
  ["TopMetal1", 2177.8, 1450.0], ["TopMetal1", 2177.8, 1550.0], ["TopMetal1", 2253.4, 50.0], ["TopMetal1", 2253.4, 150.0], ["TopMetal1", 2253.4, 250.0],
  ["TopMetal1", 2253.4, 350.0], ["TopMetal1", 2253.4, 450.0], ["TopMetal1", 2253.4, 550.0], ["TopMetal1", 2253.4, 650.0], ["TopMetal1", 2253.4, 750.0],
  ["TopMetal1", 2253.4, 850.0], ["TopMetal1", 2253.4, 950.0], ["TopMetal1", 2253.4, 1050.0], ["TopMetal1", 2253.4, 1150.0], ["TopMetal1", 2253.4, 1250.0],
  ["TopMetal1", 2253.4, 1350.0], ["TopMetal1", 2253.4, 1450.0], ["TopMetal1", 2253.4, 1550.0], ["TopMetal1", 2329.0, 50.0], ["TopMetal1", 2329.0, 150.0],
  ["TopMetal1", 2329.0, 250.0], ["TopMetal1", 2329.0, 350.0], ["TopMetal1", 2329.0, 450.0], ["TopMetal1", 2329.0, 550.0], ["TopMetal1", 2329.0, 650.0],
  ["TopMetal1", 2329.0, 750.0], ["TopMetal1", 2329.0, 850.0], ["TopMetal1", 2329.0, 950.0], ["TopMetal1", 2329.0, 1050.0], ["TopMetal1", 2329.0, 1150.0],
  ["TopMetal1", 2329.0, 1250.0], ["TopMetal1", 2329.0, 1350.0], ["TopMetal1", 2329.0, 1450.0], ["TopMetal1", 2329.0, 1550.0], ["TopMetal1", 2404.6, 50.0],
  ["TopMetal1", 2404.6, 150.0], ["TopMetal1", 2404.6, 250.0], ["TopMetal1", 2404.6, 350.0], ["TopMetal1", 2404.6, 450.0], ["TopMetal1", 2404.6, 550.0],
  ["TopMetal1", 2404.6, 650.0], ["TopMetal1", 2404.6, 750.0], ["TopMetal1", 2404.6, 850.0], ["TopMetal1", 2404.6, 950.0], ["TopMetal1", 2404.6, 1050.0],
  ["TopMetal1", 2404.6, 1150.0], ["TopMetal1", 2404.6, 1250.0], ["TopMetal1", 2404.6, 1350.0], ["TopMetal1", 2404.6, 1450.0], ["TopMetal1", 2404.6, 1550.0],
  ["TopMetal1", 2480.2, 50.0], ["TopMetal1", 2480.2, 150.0], ["TopMetal1", 2480.2, 250.0], ["TopMetal1", 2480.2, 350.0], ["TopMetal1", 2480.2, 450.0],
  ["TopMetal1", 2480.2, 550.0], ["TopMetal1", 2480.2, 650.0], ["TopMetal1", 2480.2, 750.0], ["TopMetal1", 2480.2, 850.0], ["TopMetal1", 2480.2, 950.0],
  ["TopMetal1", 2480.2, 1050.0], ["TopMetal1", 2480.2, 1150.0], ["TopMetal1", 2480.2, 1250.0], ["TopMetal1", 2480.2, 1350.0], ["TopMetal1", 2480.2, 1450.0],
  ["TopMetal1", 2480.2, 1550.0], ["TopMetal1", 2555.8, 50.0], ["TopMetal1", 2555.8, 150.0], ["TopMetal1", 2555.8, 250.0], ["TopMetal1", 2555.8, 350.0],
  ["TopMetal1", 2555.8, 450.0], ["TopMetal1", 2555.8, 550.0], ["TopMetal1", 2555.8, 650.0], ["TopMetal1", 2555.8, 750.0], ["TopMetal1", 2555.8, 850.0],
  ["TopMetal1", 2555.8, 950.0], ["TopMetal1", 2555.8, 1050.0], ["TopMetal1", 2555.8, 1150.0], ["TopMetal1", 2555.8, 1250.0], ["TopMetal1", 2555.8, 1350.0],
  ["TopMetal1", 2555.8, 1450.0], ["TopMetal1", 2555.8, 1550.0], ["TopMetal1", 2631.4, 50.0], ["TopMetal1", 2631.4, 150.0], ["TopMetal1", 2631.4, 250.0],
  ["TopMetal1", 2631.4, 350.0], ["TopMetal1", 2631.4, 450.0], ["TopMetal1", 2631.4, 550.0], ["TopMetal1", 2631.4, 650.0], ["TopMetal1", 2631.4, 750.0],
  ["TopMetal1", 2631.4, 850.0], ["TopMetal1", 2631.4, 950.0], ["TopMetal1", 2631.4, 1050.0], ["TopMetal1", 2631.4, 1150.0], ["TopMetal1", 2631.4, 1250.0],
  ["TopMetal1", 2631.4, 1350.0], ["TopMetal1", 2631.4, 1450.0], ["TopMetal1", 2631.4, 1550.0], ["TopMetal1", 2707.0, 50.0], ["TopMetal1", 2707.0, 150.0],
  ["TopMetal1", 2707.0, 250.0], ["TopMetal1", 2707.0, 350.0], ["TopMetal1", 2707.0, 450.0], ["TopMetal1", 2707.0, 550.0], ["TopMetal1", 2707.0, 650.0],
  ["TopMetal1", 2707.0, 750.0], ["TopMetal1", 2707.0, 850.0], ["TopMetal1", 2707.0, 950.0], ["TopMetal1", 2707.0, 1050.0], ["TopMetal1", 2707.0, 1150.0],
  ["TopMetal1", 2707.0, 1250.0], ["TopMetal1", 2707.0, 1350.0], ["TopMetal1", 2707.0, 1450.0], ["TopMetal1", 2707.0, 1550.0], ["TopMetal1", 2776.4, 950.0],
  ["TopMetal1", 2776.4, 1050.0], ["TopMetal1", 2776.4, 1150.0], ["TopMetal1", 2776.4, 1250.0], ["TopMetal1", 2776.4, 1350.0], ["TopMetal1", 2776.4, 1450.0],
  ["TopMetal1", 2776.4, 1550.0],
]
sources.VSS = [
  ["TopMetal1", 17.6, 700.0], ["TopMetal1", 17.6, 800.0], ["TopMetal1", 17.6, 900.0], ["TopMetal1", 17.6, 1000.0], ["TopMetal1", 17.6, 1100.0],
  ["TopMetal1", 17.6, 1200.0], ["TopMetal1", 17.6, 1300.0], ["TopMetal1", 17.6, 1500.0], ["TopMetal1", 17.6, 1600.0], ["TopMetal1", 23.2, 100.0],
  ["TopMetal1", 23.2, 200.0], ["TopMetal1", 23.2, 300.0], ["TopMetal1", 23.2, 400.0], ["TopMetal1", 23.2, 500.0], ["TopMetal1", 23.2, 600.0],
  ["TopMetal1", 23.2, 700.0], ["TopMetal1", 23.2, 800.0], ["TopMetal1", 23.2, 900.0], ["TopMetal1", 23.2, 1000.0], ["TopMetal1", 23.2, 1100.0],
  ["TopMetal1", 23.2, 1200.0], ["TopMetal1", 23.2, 1300.0], ["TopMetal1", 23.2, 1400.0], ["TopMetal1", 23.2, 1500.0], ["TopMetal1", 23.2, 1600.0],
  ["TopMetal1", 98.8, 100.0], ["TopMetal1", 98.8, 200.0], ["TopMetal1", 98.8, 300.0], ["TopMetal1", 98.8, 400.0], ["TopMetal1", 98.8, 500.0],
  ["TopMetal1", 98.8, 600.0], ["TopMetal1", 98.8, 700.0], ["TopMetal1", 98.8, 800.0], ["TopMetal1", 98.8, 900.0], ["TopMetal1", 98.8, 1000.0],
  ["TopMetal1", 98.8, 1100.0], ["TopMetal1", 98.8, 1200.0], ["TopMetal1", 98.8, 1300.0], ["TopMetal1", 98.8, 1400.0], ["TopMetal1", 98.8, 1500.0],
  ["TopMetal1", 98.8, 1600.0], ["TopMetal1", 174.4, 100.0], ["TopMetal1", 174.4, 200.0], ["TopMetal1", 174.4, 300.0], ["TopMetal1", 174.4, 400.0],
  ["TopMetal1", 174.4, 500.0], ["TopMetal1", 174.4, 600.0], ["TopMetal1", 174.4, 700.0], ["TopMetal1", 174.4, 800.0], ["TopMetal1", 174.4, 900.0],
  ["TopMetal1", 174.4, 1000.0], ["TopMetal1", 174.4, 1100.0], ["TopMetal1", 174.4, 1200.0], ["TopMetal1", 174.4, 1300.0], ["TopMetal1", 174.4, 1400.0],
  ["TopMetal1", 174.4, 1500.0], ["TopMetal1", 174.4, 1600.0], ["TopMetal1", 250.0, 100.0], ["TopMetal1", 250.0, 200.0], ["TopMetal1", 250.0, 300.0],
  ["TopMetal1", 250.0, 400.0], ["TopMetal1", 250.0, 500.0], ["TopMetal1", 250.0, 600.0], ["TopMetal1", 250.0, 700.0], ["TopMetal1", 250.0, 800.0],
  ["TopMetal1", 250.0, 900.0], ["TopMetal1", 250.0, 1000.0], ["TopMetal1", 250.0, 1100.0], ["TopMetal1", 250.0, 1200.0], ["TopMetal1", 250.0, 1300.0],
  ["TopMetal1", 250.0, 1400.0], ["TopMetal1", 250.0, 1500.0], ["TopMetal1", 250.0, 1600.0], ["TopMetal1", 325.6, 100.0], ["TopMetal1", 325.6, 200.0],
  ["TopMetal1", 325.6, 300.0], ["TopMetal1", 325.6, 400.0], ["TopMetal1", 325.6, 500.0], ["TopMetal1", 325.6, 600.0], ["TopMetal1", 325.6, 700.0],
  ["TopMetal1", 325.6, 800.0], ["TopMetal1", 325.6, 900.0], ["TopMetal1", 325.6, 1000.0], ["TopMetal1", 325.6, 1100.0], ["TopMetal1", 325.6, 1200.0],
  ["TopMetal1", 325.6, 1300.0], ["TopMetal1", 325.6, 1400.0], ["TopMetal1", 325.6, 1500.0], ["TopMetal1", 325.6, 1600.0], ["TopMetal1", 401.2, 100.0],
  ["TopMetal1", 401.2, 200.0], ["TopMetal1", 401.2, 300.0], ["TopMetal1", 401.2, 400.0], ["TopMetal1", 401.2, 500.0], ["TopMetal1", 401.2, 600.0],
  ["TopMetal1", 401.2, 700.0], ["TopMetal1", 401.2, 800.0], ["TopMetal1", 401.2, 900.0], ["TopMetal1", 401.2, 1000.0], ["TopMetal1", 401.2, 1100.0],
  ["TopMetal1", 401.2, 1200.0], ["TopMetal1", 401.2, 1300.0], ["TopMetal1", 401.2, 1400.0], ["TopMetal1", 401.2, 1500.0], ["TopMetal1", 401.2, 1600.0],
  ["TopMetal1", 476.8, 100.0], ["TopMetal1", 476.8, 200.0], ["TopMetal1", 476.8, 300.0], ["TopMetal1", 476.8, 400.0], ["TopMetal1", 476.8, 500.0],
  ["TopMetal1", 476.8, 600.0], ["TopMetal1", 476.8, 700.0], ["TopMetal1", 476.8, 800.0], ["TopMetal1", 476.8, 900.0], ["TopMetal1", 476.8, 1000.0],
  ["TopMetal1", 476.8, 1100.0], ["TopMetal1", 476.8, 1200.0], ["TopMetal1", 476.8, 1300.0], ["TopMetal1", 476.8, 1400.0], ["TopMetal1", 476.8, 1500.0],
  ["TopMetal1", 476.8, 1600.0], ["TopMetal1", 552.4, 100.0], ["TopMetal1", 552.4, 200.0], ["TopMetal1", 552.4, 300.0], ["TopMetal1", 552.4, 400.0],
  ["TopMetal1", 552.4, 500.0], ["TopMetal1", 552.4, 600.0], ["TopMetal1", 552.4, 700.0], ["TopMetal1", 552.4, 800.0], ["TopMetal1", 552.4, 900.0],
  ["TopMetal1", 552.4, 1000.0], ["TopMetal1", 552.4, 1100.0], ["TopMetal1", 552.4, 1200.0], ["TopMetal1", 552.4, 1300.0], ["TopMetal1", 552.4, 1400.0],
  ["TopMetal1", 552.4, 1500.0], ["TopMetal1", 552.4, 1600.0], ["TopMetal1", 628.0, 100.0], ["TopMetal1", 628.0, 200.0], ["TopMetal1", 628.0, 300.0],
  ["TopMetal1", 628.0, 400.0], ["TopMetal1", 628.0, 500.0], ["TopMetal1", 628.0, 600.0], ["TopMetal1", 628.0, 700.0], ["TopMetal1", 628.0, 800.0],
  ["TopMetal1", 628.0, 900.0], ["TopMetal1", 628.0, 1000.0], ["TopMetal1", 628.0, 1100.0], ["TopMetal1", 628.0, 1200.0], ["TopMetal1", 628.0, 1300.0],
  ["TopMetal1", 628.0, 1400.0], ["TopMetal1", 628.0, 1500.0], ["TopMetal1", 628.0, 1600.0], ["TopMetal1", 703.6, 100.0], ["TopMetal1", 703.6, 200.0],
  ["TopMetal1", 703.6, 300.0], ["TopMetal1", 703.6, 400.0], ["TopMetal1", 703.6, 500.0], ["TopMetal1", 703.6, 600.0], ["TopMetal1", 703.6, 700.0],
  ["TopMetal1", 703.6, 800.0], ["TopMetal1", 703.6, 900.0], ["TopMetal1", 703.6, 1000.0], ["TopMetal1", 703.6, 1100.0], ["TopMetal1", 703.6, 1200.0],
  ["TopMetal1", 703.6, 1300.0], ["TopMetal1", 703.6, 1400.0], ["TopMetal1", 703.6, 1500.0], ["TopMetal1", 703.6, 1600.0], ["TopMetal1", 779.2, 100.0],
  ["TopMetal1", 779.2, 200.0], ["TopMetal1", 779.2, 300.0], ["TopMetal1", 779.2, 400.0], ["TopMetal1", 779.2, 500.0], ["TopMetal1", 779.2, 600.0],
  ["TopMetal1", 779.2, 700.0], ["TopMetal1", 779.2, 800.0], ["TopMetal1", 779.2, 900.0], ["TopMetal1", 779.2, 1000.0], ["TopMetal1", 779.2, 1100.0],
  ["TopMetal1", 779.2, 1200.0], ["TopMetal1", 779.2, 1300.0], ["TopMetal1", 779.2, 1400.0], ["TopMetal1", 779.2, 1500.0], ["TopMetal1", 779.2, 1600.0],
  ["TopMetal1", 854.8, 100.0], ["TopMetal1", 854.8, 200.0], ["TopMetal1", 854.8, 300.0], ["TopMetal1", 854.8, 400.0], ["TopMetal1", 854.8, 500.0],
  ["TopMetal1", 854.8, 600.0], ["TopMetal1", 854.8, 700.0], ["TopMetal1", 854.8, 800.0], ["TopMetal1", 854.8, 900.0], ["TopMetal1", 854.8, 1000.0],
  ["TopMetal1", 854.8, 1100.0], ["TopMetal1", 854.8, 1200.0], ["TopMetal1", 854.8, 1300.0], ["TopMetal1", 854.8, 1400.0], ["TopMetal1", 854.8, 1500.0],
  ["TopMetal1", 854.8, 1600.0], ["TopMetal1", 930.4, 100.0], ["TopMetal1", 930.4, 200.0], ["TopMetal1", 930.4, 300.0], ["TopMetal1", 930.4, 400.0],
  ["TopMetal1", 930.4, 500.0], ["TopMetal1", 930.4, 600.0], ["TopMetal1", 930.4, 700.0], ["TopMetal1", 930.4, 800.0], ["TopMetal1", 930.4, 900.0],
  ["TopMetal1", 930.4, 1000.0], ["TopMetal1", 930.4, 1100.0], ["TopMetal1", 930.4, 1200.0], ["TopMetal1", 930.4, 1300.0], ["TopMetal1", 930.4, 1400.0],
  ["TopMetal1", 930.4, 1500.0], ["TopMetal1", 930.4, 1600.0], ["TopMetal1", 1006.0, 100.0], ["TopMetal1", 1006.0, 200.0], ["TopMetal1", 1006.0, 300.0],
  ["TopMetal1", 1006.0, 400.0], ["TopMetal1", 1006.0, 500.0], ["TopMetal1", 1006.0, 600.0], ["TopMetal1", 1006.0, 700.0], ["TopMetal1", 1006.0, 800.0],
  ["TopMetal1", 1006.0, 900.0], ["TopMetal1", 1006.0, 1000.0], ["TopMetal1", 1006.0, 1100.0], ["TopMetal1", 1006.0, 1200.0], ["TopMetal1", 1006.0, 1300.0],
  ["TopMetal1", 1006.0, 1400.0], ["TopMetal1", 1006.0, 1500.0], ["TopMetal1", 1006.0, 1600.0], ["TopMetal1", 1081.6, 100.0], ["TopMetal1", 1081.6, 200.0],
  ["TopMetal1", 1081.6, 300.0], ["TopMetal1", 1081.6, 400.0], ["TopMetal1", 1081.6, 500.0], ["TopMetal1", 1081.6, 600.0], ["TopMetal1", 1081.6, 700.0],
  ["TopMetal1", 1081.6, 800.0], ["TopMetal1", 1081.6, 900.0], ["TopMetal1", 1081.6, 1000.0], ["TopMetal1", 1081.6, 1100.0], ["TopMetal1", 1081.6, 1200.0],
  ["TopMetal1", 1081.6, 1300.0], ["TopMetal1", 1081.6, 1400.0], ["TopMetal1", 1081.6, 1500.0], ["TopMetal1", 1081.6, 1600.0], ["TopMetal1", 1157.2, 100.0],
  ["TopMetal1", 1157.2, 200.0], ["TopMetal1", 1157.2, 300.0], ["TopMetal1", 1157.2, 400.0], ["TopMetal1", 1157.2, 500.0], ["TopMetal1", 1157.2, 600.0],
  ["TopMetal1", 1157.2, 700.0], ["TopMetal1", 1157.2, 800.0], ["TopMetal1", 1157.2, 900.0], ["TopMetal1", 1157.2, 1000.0], ["TopMetal1", 1157.2, 1100.0],
  ["TopMetal1", 1157.2, 1200.0], ["TopMetal1", 1157.2, 1300.0], ["TopMetal1", 1157.2, 1400.0], ["TopMetal1", 1157.2, 1500.0], ["TopMetal1", 1157.2, 1600.0],
  ["TopMetal1", 1232.8, 100.0], ["TopMetal1", 1232.8, 200.0], ["TopMetal1", 1232.8, 300.0], ["TopMetal1", 1232.8, 400.0], ["TopMetal1", 1232.8, 500.0],
  ["TopMetal1", 1232.8, 600.0], ["TopMetal1", 1232.8, 700.0], ["TopMetal1", 1232.8, 800.0], ["TopMetal1", 1232.8, 900.0], ["TopMetal1", 1232.8, 1000.0],
  ["TopMetal1", 1232.8, 1100.0], ["TopMetal1", 1232.8, 1200.0], ["TopMetal1", 1232.8, 1300.0], ["TopMetal1", 1232.8, 1400.0], ["TopMetal1", 1232.8, 1500.0],
  ["TopMetal1", 1232.8, 1600.0], ["TopMetal1", 1308.4, 100.0], ["TopMetal1", 1308.4, 200.0], ["TopMetal1", 1308.4, 300.0], ["TopMetal1", 1308.4, 400.0],
  ["TopMetal1", 1308.4, 500.0], ["TopMetal1", 1308.4, 600.0], ["TopMetal1", 1308.4, 700.0], ["TopMetal1", 1308.4, 800.0], ["TopMetal1", 1308.4, 900.0],
  ["TopMetal1", 1308.4, 1000.0], ["TopMetal1", 1308.4, 1100.0], ["TopMetal1", 1308.4, 1200.0], ["TopMetal1", 1308.4, 1300.0], ["TopMetal1", 1308.4, 1400.0],
  ["TopMetal1", 1308.4, 1500.0], ["TopMetal1", 1308.4, 1600.0], ["TopMetal1", 1384.0, 100.0], ["TopMetal1", 1384.0, 200.0], ["TopMetal1", 1384.0, 300.0],
  ["TopMetal1", 1384.0, 400.0], ["TopMetal1", 1384.0, 500.0], ["TopMetal1", 1384.0, 600.0], ["TopMetal1", 1384.0, 700.0], ["TopMetal1", 1384.0, 800.0],
  ["TopMetal1", 1384.0, 900.0], ["TopMetal1", 1384.0, 1000.0], ["TopMetal1", 1384.0, 1100.0], ["TopMetal1", 1384.0, 1200.0], ["TopMetal1", 1384.0, 1300.0],
  ["TopMetal1", 1384.0, 1400.0], ["TopMetal1", 1384.0, 1500.0], ["TopMetal1", 1384.0, 1600.0], ["TopMetal1", 1459.6, 100.0], ["TopMetal1", 1459.6, 200.0],
  ["TopMetal1", 1459.6, 300.0], ["TopMetal1", 1459.6, 400.0], ["TopMetal1", 1459.6, 500.0], ["TopMetal1", 1459.6, 600.0], ["TopMetal1", 1459.6, 700.0],
  ["TopMetal1", 1459.6, 800.0], ["TopMetal1", 1459.6, 900.0], ["TopMetal1", 1459.6, 1000.0], ["TopMetal1", 1459.6, 1100.0], ["TopMetal1", 1459.6, 1200.0],
  ["TopMetal1", 1459.6, 1300.0], ["TopMetal1", 1459.6, 1400.0], ["TopMetal1", 1459.6, 1500.0], ["TopMetal1", 1459.6, 1600.0], ["TopMetal1", 1535.2, 100.0],
  ["TopMetal1", 1535.2, 200.0], ["TopMetal1", 1535.2, 300.0], ["TopMetal1", 1535.2, 400.0], ["TopMetal1", 1535.2, 500.0], ["TopMetal1", 1535.2, 600.0],
  ["TopMetal1", 1535.2, 700.0], ["TopMetal1", 1535.2, 800.0], ["TopMetal1", 1535.2, 900.0], ["TopMetal1", 1535.2, 1000.0], ["TopMetal1", 1535.2, 1100.0],
  ["TopMetal1", 1535.2, 1200.0], ["TopMetal1", 1535.2, 1300.0], ["TopMetal1", 1535.2, 1400.0], ["TopMetal1", 1535.2, 1500.0], ["TopMetal1", 1535.2, 1600.0],
  ["TopMetal1", 1610.8, 100.0], ["TopMetal1", 1610.8, 200.0], ["TopMetal1", 1610.8, 300.0], ["TopMetal1", 1610.8, 400.0], ["TopMetal1", 1610.8, 500.0],
  ["TopMetal1", 1610.8, 600.0], ["TopMetal1", 1610.8, 700.0], ["TopMetal1", 1610.8, 800.0], ["TopMetal1", 1610.8, 900.0], ["TopMetal1", 1610.8, 1000.0],
  ["TopMetal1", 1610.8, 1100.0], ["TopMetal1", 1610.8, 1200.0], ["TopMetal1", 1610.8, 1300.0], ["TopMetal1", 1610.8, 1400.0], ["TopMetal1", 1610.8, 1500.0],
  ["TopMetal1", 1610.8, 1600.0], ["TopMetal1", 1686.4, 100.0], ["TopMetal1", 1686.4, 200.0], ["TopMetal1", 1686.4, 300.0], ["TopMetal1", 1686.4, 400.0],
  ["TopMetal1", 1686.4, 500.0], ["TopMetal1", 1686.4, 600.0], ["TopMetal1", 1686.4, 700.0], ["TopMetal1", 1686.4, 800.0], ["TopMetal1", 1686.4, 900.0],
  ["TopMetal1", 1686.4, 1000.0], ["TopMetal1", 1686.4, 1100.0], ["TopMetal1", 1686.4, 1200.0], ["TopMetal1", 1686.4, 1300.0], ["TopMetal1", 1686.4, 1400.0],
  ["TopMetal1", 1686.4, 1500.0], ["TopMetal1", 1686.4, 1600.0], ["TopMetal1", 1762.0, 100.0], ["TopMetal1", 1762.0, 200.0], ["TopMetal1", 1762.0, 300.0],
  ["TopMetal1", 1762.0, 400.0], ["TopMetal1", 1762.0, 500.0], ["TopMetal1", 1762.0, 600.0], ["TopMetal1", 1762.0, 700.0], ["TopMetal1", 1762.0, 800.0],
  ["TopMetal1", 1762.0, 900.0], ["TopMetal1", 1762.0, 1000.0], ["TopMetal1", 1762.0, 1100.0], ["TopMetal1", 1762.0, 1200.0], ["TopMetal1", 1762.0, 1300.0],
  ["TopMetal1", 1762.0, 1400.0], ["TopMetal1", 1762.0, 1500.0], ["TopMetal1", 1762.0, 1600.0], ["TopMetal1", 1837.6, 100.0], ["TopMetal1", 1837.6, 200.0],
  ["TopMetal1", 1837.6, 300.0], ["TopMetal1", 1837.6, 400.0], ["TopMetal1", 1837.6, 500.0], ["TopMetal1", 1837.6, 600.0], ["TopMetal1", 1837.6, 700.0],
  ["TopMetal1", 1837.6, 800.0], ["TopMetal1", 1837.6, 900.0], ["TopMetal1", 1837.6, 1000.0], ["TopMetal1", 1837.6, 1100.0], ["TopMetal1", 1837.6, 1200.0],
  ["TopMetal1", 1837.6, 1300.0], ["TopMetal1", 1837.6, 1400.0], ["TopMetal1", 1837.6, 1500.0], ["TopMetal1", 1837.6, 1600.0], ["TopMetal1", 1913.2, 100.0],
  ["TopMetal1", 1913.2, 200.0], ["TopMetal1", 1913.2, 300.0], ["TopMetal1", 1913.2, 400.0], ["TopMetal1", 1913.2, 500.0], ["TopMetal1", 1913.2, 600.0],
  ["TopMetal1", 1913.2, 700.0], ["TopMetal1", 1913.2, 800.0], ["TopMetal1", 1913.2, 900.0], ["TopMetal1", 1913.2, 1000.0], ["TopMetal1", 1913.2, 1100.0],
  ["TopMetal1", 1913.2, 1200.0], ["TopMetal1", 1913.2, 1300.0], ["TopMetal1", 1913.2, 1400.0], ["TopMetal1", 1913.2, 1500.0], ["TopMetal1", 1913.2, 1600.0],
  ["TopMetal1", 1988.8, 100.0], ["TopMetal1", 1988.8, 200.0], ["TopMetal1", 1988.8, 300.0], ["TopMetal1", 1988.8, 400.0], ["TopMetal1", 1988.8, 500.0],
  ["TopMetal1", 1988.8, 600.0], ["TopMetal1", 1988.8, 700.0], ["TopMetal1", 1988.8, 800.0], ["TopMetal1", 1988.8, 900.0], ["TopMetal1", 1988.8, 1000.0],
  ["TopMetal1", 1988.8, 1100.0], ["TopMetal1", 1988.8, 1200.0], ["TopMetal1", 1988.8, 1300.0], ["TopMetal1", 1988.8, 1400.0], ["TopMetal1", 1988.8, 1500.0],
  ["TopMetal1", 1988.8, 1600.0], ["TopMetal1", 2064.4, 100.0], ["TopMetal1", 2064.4, 200.0], ["TopMetal1", 2064.4, 300.0], ["TopMetal1", 2064.4, 400.0],
  ["TopMetal1", 2064.4, 500.0], ["TopMetal1", 2064.4, 600.0], ["TopMetal1", 2064.4, 700.0], ["TopMetal1", 2064.4, 800.0], ["TopMetal1", 2064.4, 900.0],
  ["TopMetal1", 2064.4, 1000.0], ["TopMetal1", 2064.4, 1100.0], ["TopMetal1", 2064.4, 1200.0], ["TopMetal1", 2064.4, 1300.0], ["TopMetal1", 2064.4, 1400.0],
  ["TopMetal1", 2064.4, 1500.0], ["TopMetal1", 2064.4, 1600.0], ["TopMetal1", 2140.0, 100.0], ["TopMetal1", 2140.0, 200.0], ["TopMetal1", 2140.0, 300.0],
  ["TopMetal1", 2140.0, 400.0], ["TopMetal1", 2140.0, 500.0], ["TopMetal1", 2140.0, 600.0], ["TopMetal1", 2140.0, 700.0], ["TopMetal1", 2140.0, 800.0],
  ["TopMetal1", 2140.0, 900.0], ["TopMetal1", 2140.0, 1000.0], ["TopMetal1", 2140.0, 1100.0], ["TopMetal1", 2140.0, 1200.0], ["TopMetal1", 2140.0, 1300.0],
  ["TopMetal1", 2140.0, 1400.0], ["TopMetal1", 2140.0, 1500.0], ["TopMetal1", 2140.0, 1600.0], ["TopMetal1", 2215.6, 100.0], ["TopMetal1", 2215.6, 200.0],
  ["TopMetal1", 2215.6, 300.0], ["TopMetal1", 2215.6, 400.0], ["TopMetal1", 2215.6, 500.0], ["TopMetal1", 2215.6, 600.0], ["TopMetal1", 2215.6, 700.0],
  ["TopMetal1", 2215.6, 800.0], ["TopMetal1", 2215.6, 900.0], ["TopMetal1", 2215.6, 1000.0], ["TopMetal1", 2215.6, 1100.0], ["TopMetal1", 2215.6, 1200.0],
  ["TopMetal1", 2215.6, 1300.0], ["TopMetal1", 2215.6, 1400.0], ["TopMetal1", 2215.6, 1500.0], ["TopMetal1", 2215.6, 1600.0], ["TopMetal1", 2291.2, 100.0],
  ["TopMetal1", 2291.2, 200.0], ["TopMetal1", 2291.2, 300.0], ["TopMetal1", 2291.2, 400.0], ["TopMetal1", 2291.2, 500.0], ["TopMetal1", 2291.2, 600.0],
  ["TopMetal1", 2291.2, 700.0], ["TopMetal1", 2291.2, 800.0], ["TopMetal1", 2291.2, 900.0], ["TopMetal1", 2291.2, 1000.0], ["TopMetal1", 2291.2, 1100.0],
  ["TopMetal1", 2291.2, 1200.0], ["TopMetal1", 2291.2, 1300.0], ["TopMetal1", 2291.2, 1400.0], ["TopMetal1", 2291.2, 1500.0], ["TopMetal1", 2291.2, 1600.0],
  ["TopMetal1", 2366.8, 100.0], ["TopMetal1", 2366.8, 200.0], ["TopMetal1", 2366.8, 300.0], ["TopMetal1", 2366.8, 400.0], ["TopMetal1", 2366.8, 500.0],
  ["TopMetal1", 2366.8, 600.0], ["TopMetal1", 2366.8, 700.0], ["TopMetal1", 2366.8, 800.0], ["TopMetal1", 2366.8, 900.0], ["TopMetal1", 2366.8, 1000.0],
  ["TopMetal1", 2366.8, 1100.0], ["TopMetal1", 2366.8, 1200.0], ["TopMetal1", 2366.8, 1300.0], ["TopMetal1", 2366.8, 1400.0], ["TopMetal1", 2366.8, 1500.0],
  ["TopMetal1", 2366.8, 1600.0], ["TopMetal1", 2442.4, 100.0], ["TopMetal1", 2442.4, 200.0], ["TopMetal1", 2442.4, 300.0], ["TopMetal1", 2442.4, 400.0],
  ["TopMetal1", 2442.4, 500.0], ["TopMetal1", 2442.4, 600.0], ["TopMetal1", 2442.4, 700.0], ["TopMetal1", 2442.4, 800.0], ["TopMetal1", 2442.4, 900.0],
  ["TopMetal1", 2442.4, 1000.0], ["TopMetal1", 2442.4, 1100.0], ["TopMetal1", 2442.4, 1200.0], ["TopMetal1", 2442.4, 1300.0], ["TopMetal1", 2442.4, 1400.0],
  ["TopMetal1", 2442.4, 1500.0], ["TopMetal1", 2442.4, 1600.0], ["TopMetal1", 2518.0, 100.0], ["TopMetal1", 2518.0, 200.0], ["TopMetal1", 2518.0, 300.0],
  ["TopMetal1", 2518.0, 400.0], ["TopMetal1", 2518.0, 500.0], ["TopMetal1", 2518.0, 600.0], ["TopMetal1", 2518.0, 700.0], ["TopMetal1", 2518.0, 800.0],
  ["TopMetal1", 2518.0, 900.0], ["TopMetal1", 2518.0, 1000.0], ["TopMetal1", 2518.0, 1100.0], ["TopMetal1", 2518.0, 1200.0], ["TopMetal1", 2518.0, 1300.0],
  ["TopMetal1", 2518.0, 1400.0], ["TopMetal1", 2518.0, 1500.0], ["TopMetal1", 2518.0, 1600.0], ["TopMetal1", 2593.6, 100.0], ["TopMetal1", 2593.6, 200.0],
  ["TopMetal1", 2593.6, 300.0], ["TopMetal1", 2593.6, 400.0], ["TopMetal1", 2593.6, 500.0], ["TopMetal1", 2593.6, 600.0], ["TopMetal1", 2593.6, 700.0],
  ["TopMetal1", 2593.6, 800.0], ["TopMetal1", 2593.6, 900.0], ["TopMetal1", 2593.6, 1000.0], ["TopMetal1", 2593.6, 1100.0], ["TopMetal1", 2593.6, 1200.0],
  ["TopMetal1", 2593.6, 1300.0], ["TopMetal1", 2593.6, 1400.0], ["TopMetal1", 2593.6, 1500.0], ["TopMetal1", 2593.6, 1600.0], ["TopMetal1", 2669.2, 100.0],
  ["TopMetal1", 2669.2, 200.0], ["TopMetal1", 2669.2, 300.0], ["TopMetal1", 2669.2, 400.0], ["TopMetal1", 2669.2, 500.0], ["TopMetal1", 2669.2, 600.0],
  ["TopMetal1", 2669.2, 700.0], ["TopMetal1", 2669.2, 800.0], ["TopMetal1", 2669.2, 900.0], ["TopMetal1", 2669.2, 1000.0], ["TopMetal1", 2669.2, 1100.0],
  ["TopMetal1", 2669.2, 1200.0], ["TopMetal1", 2669.2, 1300.0], ["TopMetal1", 2669.2, 1400.0], ["TopMetal1", 2669.2, 1500.0], ["TopMetal1", 2669.2, 1600.0],
  ["TopMetal1", 2744.8, 100.0], ["TopMetal1", 2744.8, 200.0], ["TopMetal1", 2744.8, 300.0], ["TopMetal1", 2744.8, 400.0], ["TopMetal1", 2744.8, 500.0],
  ["TopMetal1", 2744.8, 600.0], ["TopMetal1", 2744.8, 700.0], ["TopMetal1", 2744.8, 800.0], ["TopMetal1", 2744.8, 900.0], ["TopMetal1", 2744.8, 1000.0],
  ["TopMetal1", 2744.8, 1100.0], ["TopMetal1", 2744.8, 1200.0], ["TopMetal1", 2744.8, 1300.0], ["TopMetal1", 2744.8, 1400.0], ["TopMetal1", 2744.8, 1500.0],
  ["TopMetal1", 2744.8, 1600.0], ["TopMetal1", 2780.96, 900.0], ["TopMetal1", 2780.96, 1000.0], ["TopMetal1", 2780.96, 1100.0], ["TopMetal1", 2780.96, 1200.0],
  ["TopMetal1", 2780.96, 1300.0], ["TopMetal1", 2780.96, 1500.0], ["TopMetal1", 2780.96, 1600.0],
]
