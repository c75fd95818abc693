# ==============================================================================
# platte_sae.power.toml  Supply feed points, written by flow/scripts/power_sources.tcl
# ==============================================================================

# Generated from the power grid of the floorplan. Do not edit: run make power-sources.

[power]
sources.VDD = [
    ["TopMetal1", 65.160, 72.680],
    ["TopMetal1", 125.160, 72.680],
    ["TopMetal1", 185.160, 72.680],
    ["TopMetal1", 245.160, 72.680],
    ["TopMetal1", 305.160, 72.680],
    ["TopMetal1", 365.160, 72.680],
    ["TopMetal1", 425.160, 72.680],
    ["TopMetal1", 485.160, 72.680],
    ["TopMetal1", 545.160, 72.680],
    ["TopMetal1", 605.160, 72.680],
    ["TopMetal1", 665.160, 72.680],
    ["TopMetal1", 725.160, 72.680],
    ["TopMetal1", 785.160, 72.680],
    ["TopMetal1", 845.160, 72.680],
    ["TopMetal1", 905.160, 72.680],
    ["TopMetal1", 965.160, 72.680],
    ["TopMetal1", 1025.160, 72.680],
    ["TopMetal1", 1085.160, 72.680],
    ["TopMetal1", 1145.160, 72.680],
    ["TopMetal1", 1205.160, 72.680],
    ["TopMetal1", 1265.160, 72.680],
    ["TopMetal1", 1325.160, 72.680],
    ["TopMetal1", 1385.160, 72.680],
    ["TopMetal1", 1445.160, 72.680],
    ["TopMetal1", 1505.160, 72.680],
    ["TopMetal1", 1565.160, 72.680],
    ["TopMetal1", 1625.160, 72.680],
    ["TopMetal1", 65.160, 172.680],
    ["TopMetal1", 125.160, 172.680],
    ["TopMetal1", 185.160, 172.680],
    ["TopMetal1", 245.160, 172.680],
    ["TopMetal1", 305.160, 172.680],
    ["TopMetal1", 365.160, 172.680],
    ["TopMetal1", 425.160, 172.680],
    ["TopMetal1", 485.160, 172.680],
    ["TopMetal1", 545.160, 172.680],
    ["TopMetal1", 605.160, 172.680],
    ["TopMetal1", 665.160, 172.680],
    ["TopMetal1", 725.160, 172.680],
    ["TopMetal1", 785.160, 172.680],
    ["TopMetal1", 845.160, 172.680],
    ["TopMetal1", 905.160, 172.680],
    ["TopMetal1", 965.160, 172.680],
    ["TopMetal1", 1025.160, 172.680],
    ["TopMetal1", 1085.160, 172.680],
    ["TopMetal1", 1145.160, 172.680],
    ["TopMetal1", 1205.160, 172.680],
    ["TopMetal1", 1265.160, 172.680],
    ["TopMetal1", 1325.160, 172.680],
    ["TopMetal1", 1385.160, 172.680],
    ["TopMetal1", 1445.160, 172.680],
    ["TopMetal1", 1505.160, 172.680],
    ["TopMetal1", 1565.160, 172.680],
    ["TopMetal1", 1625.160, 172.680],
    ["TopMetal1", 65.160, 272.680],
    ["TopMetal1", 125.160, 272.680],
    ["TopMetal1", 185.160, 272.680],
    ["TopMetal1", 245.160, 272.680],
    ["TopMetal1", 305.160, 272.680],
    ["TopMetal1", 365.160, 272.680],
    ["TopMetal1", 425.160, 272.680],
    ["TopMetal1", 485.160, 272.680],
    ["TopMetal1", 545.160, 272.680],
    ["TopMetal1", 605.160, 272.680],
    ["TopMetal1", 665.160, 272.680],
    ["TopMetal1", 725.160, 272.680],
    ["TopMetal1", 785.160, 272.680],
    ["TopMetal1", 845.160, 272.680],
    ["TopMetal1", 905.160, 272.680],
    ["TopMetal1", 965.160, 272.680],
    ["TopMetal1", 1025.160, 272.680],
    ["TopMetal1", 1085.160, 272.680],
    ["TopMetal1", 1145.160, 272.680],
    ["TopMetal1", 1205.160, 272.680],
    ["TopMetal1", 1265.160, 272.680],
    ["TopMetal1", 1325.160, 272.680],
    ["TopMetal1", 1385.160, 272.680],
    ["TopMetal1", 1445.160, 272.680],
    ["TopMetal1", 1505.160, 272.680],
    ["TopMetal1", 1565.160, 272.680],
    ["TopMetal1", 1625.160, 272.680],
    ["TopMetal1", 65.160, 372.680],
    ["TopMetal1", 125.160, 372.680],
    ["TopMetal1", 185.160, 372.680],
    ["TopMetal1", 245.160, 372.680],
    ["TopMetal1", 305.160, 372.680],
    ["TopMetal1", 365.160, 372.680],
    ["TopMetal1", 425.160, 372.680],
    ["TopMetal1", 485.160, 372.680],
    ["TopMetal1", 545.160, 372.680],
    ["TopMetal1", 605.160, 372.680],
    ["TopMetal1", 665.160, 372.680],
    ["TopMetal1", 725.160, 372.680],
    ["TopMetal1", 785.160, 372.680],
    ["TopMetal1", 845.160, 372.680],
    ["TopMetal1", 905.160, 372.680],
    ["TopMetal1", 965.160, 372.680],
    ["TopMetal1", 1025.160, 372.680],
    ["TopMetal1", 1085.160, 372.680],
    ["TopMetal1", 1145.160, 372.680],
    ["TopMetal1", 1205.160, 372.680],
    ["TopMetal1", 1265.160, 372.680],
    ["TopMetal1", 1325.160, 372.680],
    ["TopMetal1", 1385.160, 372.680],
    ["TopMetal1", 1445.160, 372.680],
    ["TopMetal1", 1505.160, 372.680],
    ["TopMetal1", 1565.160, 372.680],
    ["TopMetal1", 1625.160, 372.680],
    ["TopMetal1", 65.160, 472.680],
    ["TopMetal1", 125.160, 472.680],
    ["TopMetal1", 185.160, 472.680],
    ["TopMetal1", 245.160, 472.680],
    ["TopMetal1", 305.160, 472.680],
    ["TopMetal1", 365.160, 472.680],
    ["TopMetal1", 425.160, 472.680],
    ["TopMetal1", 485.160, 472.680],
    ["TopMetal1", 545.160, 472.680],
    ["TopMetal1", 605.160, 472.680],
    ["TopMetal1", 665.160, 472.680],
    ["TopMetal1", 725.160, 472.680],
    ["TopMetal1", 785.160, 472.680],
    ["TopMetal1", 845.160, 472.680],
    ["TopMetal1", 905.160, 472.680],
    ["TopMetal1", 965.160, 472.680],
    ["TopMetal1", 1025.160, 472.680],
    ["TopMetal1", 1085.160, 472.680],
    ["TopMetal1", 1145.160, 472.680],
    ["TopMetal1", 1205.160, 472.680],
    ["TopMetal1", 1265.160, 472.680],
    ["TopMetal1", 1325.160, 472.680],
    ["TopMetal1", 1385.160, 472.680],
    ["TopMetal1", 1445.160, 472.680],
    ["TopMetal1", 1505.160, 472.680],
    ["TopMetal1", 1565.160, 472.680],
    ["TopMetal1", 1625.160, 472.680],
    ["TopMetal1", 65.160, 572.680],
    ["TopMetal1", 125.160, 572.680],
    ["TopMetal1", 185.160, 572.680],
    ["TopMetal1", 245.160, 572.680],
    ["TopMetal1", 305.160, 572.680],
    ["TopMetal1", 365.160, 572.680],
    ["TopMetal1", 425.160, 572.680],
    ["TopMetal1", 485.160, 572.680],
    ["TopMetal1", 545.160, 572.680],
    ["TopMetal1", 605.160, 572.680],
    ["TopMetal1", 665.160, 572.680],
    ["TopMetal1", 725.160, 572.680],
    ["TopMetal1", 785.160, 572.680],
    ["TopMetal1", 845.160, 572.680],
    ["TopMetal1", 905.160, 572.680],
    ["TopMetal1", 965.160, 572.680],
    ["TopMetal1", 1025.160, 572.680],
    ["TopMetal1", 1085.160, 572.680],
    ["TopMetal1", 1145.160, 572.680],
    ["TopMetal1", 1205.160, 572.680],
    ["TopMetal1", 1265.160, 572.680],
    ["TopMetal1", 1325.160, 572.680],
    ["TopMetal1", 1385.160, 572.680],
    ["TopMetal1", 1445.160, 572.680],
    ["TopMetal1", 1505.160, 572.680],
    ["TopMetal1", 1565.160, 572.680],
    ["TopMetal1", 1625.160, 572.680],
    ["TopMetal1", 65.160, 672.680],
    ["TopMetal1", 125.160, 672.680],
    ["TopMetal1", 185.160, 672.680],
    ["TopMetal1", 245.160, 672.680],
    ["TopMetal1", 305.160, 672.680],
    ["TopMetal1", 365.160, 672.680],
    ["TopMetal1", 425.160, 672.680],
    ["TopMetal1", 485.160, 672.680],
    ["TopMetal1", 545.160, 672.680],
    ["TopMetal1", 605.160, 672.680],
    ["TopMetal1", 665.160, 672.680],
    ["TopMetal1", 725.160, 672.680],
    ["TopMetal1", 785.160, 672.680],
    ["TopMetal1", 845.160, 672.680],
    ["TopMetal1", 905.160, 672.680],
    ["TopMetal1", 965.160, 672.680],
    ["TopMetal1", 1025.160, 672.680],
    ["TopMetal1", 1085.160, 672.680],
    ["TopMetal1", 1145.160, 672.680],
    ["TopMetal1", 1205.160, 672.680],
    ["TopMetal1", 1265.160, 672.680],
    ["TopMetal1", 1325.160, 672.680],
    ["TopMetal1", 1385.160, 672.680],
    ["TopMetal1", 1445.160, 672.680],
    ["TopMetal1", 1505.160, 672.680],
    ["TopMetal1", 1565.160, 672.680],
    ["TopMetal1", 1625.160, 672.680],
    ["TopMetal1", 65.160, 772.680],
    ["TopMetal1", 125.160, 772.680],
    ["TopMetal1", 185.160, 772.680],
    ["TopMetal1", 245.160, 772.680],
    ["TopMetal1", 305.160, 772.680],
    ["TopMetal1", 365.160, 772.680],
    ["TopMetal1", 425.160, 772.680],
    ["TopMetal1", 485.160, 772.680],
    ["TopMetal1", 545.160, 772.680],
    ["TopMetal1", 605.160, 772.680],
    ["TopMetal1", 665.160, 772.680],
    ["TopMetal1", 725.160, 772.680],
    ["TopMetal1", 785.160, 772.680],
    ["TopMetal1", 845.160, 772.680],
    ["TopMetal1", 905.160, 772.680],
    ["TopMetal1", 965.160, 772.680],
    ["TopMetal1", 1025.160, 772.680],
    ["TopMetal1", 1085.160, 772.680],
    ["TopMetal1", 1145.160, 772.680],
    ["TopMetal1", 1205.160, 772.680],
    ["TopMetal1", 1265.160, 772.680],
    ["TopMetal1", 1325.160, 772.680],
    ["TopMetal1", 1385.160, 772.680],
    ["TopMetal1", 1445.160, 772.680],
    ["TopMetal1", 1505.160, 772.680],
    ["TopMetal1", 1565.160, 772.680],
    ["TopMetal1", 1625.160, 772.680],
    ["TopMetal1", 65.160, 872.680],
    ["TopMetal1", 125.160, 872.680],
    ["TopMetal1", 185.160, 872.680],
    ["TopMetal1", 245.160, 872.680],
    ["TopMetal1", 305.160, 872.680],
    ["TopMetal1", 365.160, 872.680],
    ["TopMetal1", 425.160, 872.680],
    ["TopMetal1", 485.160, 872.680],
    ["TopMetal1", 545.160, 872.680],
    ["TopMetal1", 605.160, 872.680],
    ["TopMetal1", 665.160, 872.680],
    ["TopMetal1", 725.160, 872.680],
    ["TopMetal1", 785.160, 872.680],
    ["TopMetal1", 845.160, 872.680],
    ["TopMetal1", 905.160, 872.680],
    ["TopMetal1", 965.160, 872.680],
    ["TopMetal1", 1025.160, 872.680],
    ["TopMetal1", 1085.160, 872.680],
    ["TopMetal1", 1145.160, 872.680],
    ["TopMetal1", 1205.160, 872.680],
    ["TopMetal1", 1265.160, 872.680],
    ["TopMetal1", 1325.160, 872.680],
    ["TopMetal1", 1385.160, 872.680],
    ["TopMetal1", 1445.160, 872.680],
    ["TopMetal1", 1505.160, 872.680],
    ["TopMetal1", 1565.160, 872.680],
    ["TopMetal1", 1625.160, 872.680],
    ["TopMetal1", 65.160, 972.680],
    ["TopMetal1", 125.160, 972.680],
    ["TopMetal1", 185.160, 972.680],
    ["TopMetal1", 245.160, 972.680],
    ["TopMetal1", 305.160, 972.680],
    ["TopMetal1", 365.160, 972.680],
    ["TopMetal1", 425.160, 972.680],
    ["TopMetal1", 485.160, 972.680],
    ["TopMetal1", 545.160, 972.680],
    ["TopMetal1", 605.160, 972.680],
    ["TopMetal1", 665.160, 972.680],
    ["TopMetal1", 725.160, 972.680],
    ["TopMetal1", 785.160, 972.680],
    ["TopMetal1", 845.160, 972.680],
    ["TopMetal1", 905.160, 972.680],
    ["TopMetal1", 965.160, 972.680],
    ["TopMetal1", 1025.160, 972.680],
    ["TopMetal1", 1085.160, 972.680],
    ["TopMetal1", 1145.160, 972.680],
    ["TopMetal1", 1205.160, 972.680],
    ["TopMetal1", 1265.160, 972.680],
    ["TopMetal1", 1325.160, 972.680],
    ["TopMetal1", 1385.160, 972.680],
    ["TopMetal1", 1445.160, 972.680],
    ["TopMetal1", 1505.160, 972.680],
    ["TopMetal1", 1565.160, 972.680],
    ["TopMetal1", 1625.160, 972.680],
    ["TopMetal1", 65.160, 1072.680],
    ["TopMetal1", 125.160, 1072.680],
    ["TopMetal1", 185.160, 1072.680],
    ["TopMetal1", 245.160, 1072.680],
    ["TopMetal1", 305.160, 1072.680],
    ["TopMetal1", 365.160, 1072.680],
    ["TopMetal1", 425.160, 1072.680],
    ["TopMetal1", 485.160, 1072.680],
    ["TopMetal1", 545.160, 1072.680],
    ["TopMetal1", 605.160, 1072.680],
    ["TopMetal1", 665.160, 1072.680],
    ["TopMetal1", 725.160, 1072.680],
    ["TopMetal1", 785.160, 1072.680],
    ["TopMetal1", 845.160, 1072.680],
    ["TopMetal1", 905.160, 1072.680],
    ["TopMetal1", 965.160, 1072.680],
    ["TopMetal1", 1025.160, 1072.680],
    ["TopMetal1", 1085.160, 1072.680],
    ["TopMetal1", 1145.160, 1072.680],
    ["TopMetal1", 1205.160, 1072.680],
    ["TopMetal1", 1265.160, 1072.680],
    ["TopMetal1", 1325.160, 1072.680],
    ["TopMetal1", 1385.160, 1072.680],
    ["TopMetal1", 1445.160, 1072.680],
    ["TopMetal1", 1505.160, 1072.680],
    ["TopMetal1", 1565.160, 1072.680],
    ["TopMetal1", 1625.160, 1072.680],
    ["TopMetal1", 65.160, 1172.680],
    ["TopMetal1", 125.160, 1172.680],
    ["TopMetal1", 185.160, 1172.680],
    ["TopMetal1", 245.160, 1172.680],
    ["TopMetal1", 305.160, 1172.680],
    ["TopMetal1", 365.160, 1172.680],
    ["TopMetal1", 425.160, 1172.680],
    ["TopMetal1", 485.160, 1172.680],
    ["TopMetal1", 545.160, 1172.680],
    ["TopMetal1", 605.160, 1172.680],
    ["TopMetal1", 665.160, 1172.680],
    ["TopMetal1", 725.160, 1172.680],
    ["TopMetal1", 785.160, 1172.680],
    ["TopMetal1", 845.160, 1172.680],
    ["TopMetal1", 905.160, 1172.680],
    ["TopMetal1", 965.160, 1172.680],
    ["TopMetal1", 1025.160, 1172.680],
    ["TopMetal1", 1085.160, 1172.680],
    ["TopMetal1", 1145.160, 1172.680],
    ["TopMetal1", 1205.160, 1172.680],
    ["TopMetal1", 1265.160, 1172.680],
    ["TopMetal1", 1325.160, 1172.680],
    ["TopMetal1", 1385.160, 1172.680],
    ["TopMetal1", 1445.160, 1172.680],
    ["TopMetal1", 1505.160, 1172.680],
    ["TopMetal1", 1565.160, 1172.680],
    ["TopMetal1", 1625.160, 1172.680],
    ["TopMetal1", 65.160, 1272.680],
    ["TopMetal1", 125.160, 1272.680],
    ["TopMetal1", 185.160, 1272.680],
    ["TopMetal1", 245.160, 1272.680],
    ["TopMetal1", 305.160, 1272.680],
    ["TopMetal1", 365.160, 1272.680],
    ["TopMetal1", 425.160, 1272.680],
    ["TopMetal1", 485.160, 1272.680],
    ["TopMetal1", 545.160, 1272.680],
    ["TopMetal1", 605.160, 1272.680],
    ["TopMetal1", 665.160, 1272.680],
    ["TopMetal1", 725.160, 1272.680],
    ["TopMetal1", 785.160, 1272.680],
    ["TopMetal1", 845.160, 1272.680],
    ["TopMetal1", 905.160, 1272.680],
    ["TopMetal1", 965.160, 1272.680],
    ["TopMetal1", 1025.160, 1272.680],
    ["TopMetal1", 1085.160, 1272.680],
    ["TopMetal1", 1145.160, 1272.680],
    ["TopMetal1", 1205.160, 1272.680],
    ["TopMetal1", 1265.160, 1272.680],
    ["TopMetal1", 1325.160, 1272.680],
    ["TopMetal1", 1385.160, 1272.680],
    ["TopMetal1", 1445.160, 1272.680],
    ["TopMetal1", 1505.160, 1272.680],
    ["TopMetal1", 1565.160, 1272.680],
    ["TopMetal1", 1625.160, 1272.680],
    ["TopMetal1", 65.160, 1372.680],
    ["TopMetal1", 125.160, 1372.680],
    ["TopMetal1", 185.160, 1372.680],
    ["TopMetal1", 245.160, 1372.680],
    ["TopMetal1", 305.160, 1372.680],
    ["TopMetal1", 365.160, 1372.680],
    ["TopMetal1", 425.160, 1372.680],
    ["TopMetal1", 485.160, 1372.680],
    ["TopMetal1", 545.160, 1372.680],
    ["TopMetal1", 605.160, 1372.680],
    ["TopMetal1", 665.160, 1372.680],
    ["TopMetal1", 725.160, 1372.680],
    ["TopMetal1", 785.160, 1372.680],
    ["TopMetal1", 845.160, 1372.680],
    ["TopMetal1", 905.160, 1372.680],
    ["TopMetal1", 965.160, 1372.680],
    ["TopMetal1", 1025.160, 1372.680],
    ["TopMetal1", 1085.160, 1372.680],
    ["TopMetal1", 1145.160, 1372.680],
    ["TopMetal1", 1205.160, 1372.680],
    ["TopMetal1", 1265.160, 1372.680],
    ["TopMetal1", 1325.160, 1372.680],
    ["TopMetal1", 1385.160, 1372.680],
    ["TopMetal1", 1445.160, 1372.680],
    ["TopMetal1", 1505.160, 1372.680],
    ["TopMetal1", 1565.160, 1372.680],
    ["TopMetal1", 1625.160, 1372.680],
    ["TopMetal1", 65.160, 1472.680],
    ["TopMetal1", 125.160, 1472.680],
    ["TopMetal1", 185.160, 1472.680],
    ["TopMetal1", 245.160, 1472.680],
    ["TopMetal1", 305.160, 1472.680],
    ["TopMetal1", 365.160, 1472.680],
    ["TopMetal1", 425.160, 1472.680],
    ["TopMetal1", 485.160, 1472.680],
    ["TopMetal1", 545.160, 1472.680],
    ["TopMetal1", 605.160, 1472.680],
    ["TopMetal1", 665.160, 1472.680],
    ["TopMetal1", 725.160, 1472.680],
    ["TopMetal1", 785.160, 1472.680],
    ["TopMetal1", 845.160, 1472.680],
    ["TopMetal1", 905.160, 1472.680],
    ["TopMetal1", 965.160, 1472.680],
    ["TopMetal1", 1025.160, 1472.680],
    ["TopMetal1", 1085.160, 1472.680],
    ["TopMetal1", 1145.160, 1472.680],
    ["TopMetal1", 1205.160, 1472.680],
    ["TopMetal1", 1265.160, 1472.680],
    ["TopMetal1", 1325.160, 1472.680],
    ["TopMetal1", 1385.160, 1472.680],
    ["TopMetal1", 1445.160, 1472.680],
    ["TopMetal1", 1505.160, 1472.680],
    ["TopMetal1", 1565.160, 1472.680],
    ["TopMetal1", 1625.160, 1472.680],
    ["TopMetal1", 65.160, 1572.680],
    ["TopMetal1", 125.160, 1572.680],
    ["TopMetal1", 185.160, 1572.680],
    ["TopMetal1", 245.160, 1572.680],
    ["TopMetal1", 305.160, 1572.680],
    ["TopMetal1", 365.160, 1572.680],
    ["TopMetal1", 425.160, 1572.680],
    ["TopMetal1", 485.160, 1572.680],
    ["TopMetal1", 545.160, 1572.680],
    ["TopMetal1", 605.160, 1572.680],
    ["TopMetal1", 665.160, 1572.680],
    ["TopMetal1", 725.160, 1572.680],
    ["TopMetal1", 785.160, 1572.680],
    ["TopMetal1", 845.160, 1572.680],
    ["TopMetal1", 905.160, 1572.680],
    ["TopMetal1", 965.160, 1572.680],
    ["TopMetal1", 1025.160, 1572.680],
    ["TopMetal1", 1085.160, 1572.680],
    ["TopMetal1", 1145.160, 1572.680],
    ["TopMetal1", 1205.160, 1572.680],
    ["TopMetal1", 1265.160, 1572.680],
    ["TopMetal1", 1325.160, 1572.680],
    ["TopMetal1", 1385.160, 1572.680],
    ["TopMetal1", 1445.160, 1572.680],
    ["TopMetal1", 1505.160, 1572.680],
    ["TopMetal1", 1565.160, 1572.680],
    ["TopMetal1", 1625.160, 1572.680],
    ["TopMetal1", 65.160, 1672.680],
    ["TopMetal1", 125.160, 1672.680],
    ["TopMetal1", 185.160, 1672.680],
    ["TopMetal1", 245.160, 1672.680],
    ["TopMetal1", 305.160, 1672.680],
    ["TopMetal1", 365.160, 1672.680],
    ["TopMetal1", 425.160, 1672.680],
    ["TopMetal1", 485.160, 1672.680],
    ["TopMetal1", 545.160, 1672.680],
    ["TopMetal1", 605.160, 1672.680],
    ["TopMetal1", 665.160, 1672.680],
    ["TopMetal1", 725.160, 1672.680],
    ["TopMetal1", 785.160, 1672.680],
    ["TopMetal1", 845.160, 1672.680],
    ["TopMetal1", 905.160, 1672.680],
    ["TopMetal1", 965.160, 1672.680],
    ["TopMetal1", 1025.160, 1672.680],
    ["TopMetal1", 1085.160, 1672.680],
    ["TopMetal1", 1145.160, 1672.680],
    ["TopMetal1", 1205.160, 1672.680],
    ["TopMetal1", 1265.160, 1672.680],
    ["TopMetal1", 1325.160, 1672.680],
    ["TopMetal1", 1385.160, 1672.680],
    ["TopMetal1", 1445.160, 1672.680],
    ["TopMetal1", 1505.160, 1672.680],
    ["TopMetal1", 1565.160, 1672.680],
    ["TopMetal1", 1625.160, 1672.680],
    ["TopMetal1", 65.160, 1772.680],
    ["TopMetal1", 125.160, 1772.680],
    ["TopMetal1", 185.160, 1772.680],
    ["TopMetal1", 245.160, 1772.680],
    ["TopMetal1", 305.160, 1772.680],
    ["TopMetal1", 365.160, 1772.680],
    ["TopMetal1", 425.160, 1772.680],
    ["TopMetal1", 485.160, 1772.680],
    ["TopMetal1", 545.160, 1772.680],
    ["TopMetal1", 605.160, 1772.680],
    ["TopMetal1", 665.160, 1772.680],
    ["TopMetal1", 725.160, 1772.680],
    ["TopMetal1", 785.160, 1772.680],
    ["TopMetal1", 845.160, 1772.680],
    ["TopMetal1", 905.160, 1772.680],
    ["TopMetal1", 965.160, 1772.680],
    ["TopMetal1", 1025.160, 1772.680],
    ["TopMetal1", 1085.160, 1772.680],
    ["TopMetal1", 1145.160, 1772.680],
    ["TopMetal1", 1205.160, 1772.680],
    ["TopMetal1", 1265.160, 1772.680],
    ["TopMetal1", 1325.160, 1772.680],
    ["TopMetal1", 1385.160, 1772.680],
    ["TopMetal1", 1445.160, 1772.680],
    ["TopMetal1", 1505.160, 1772.680],
    ["TopMetal1", 1565.160, 1772.680],
    ["TopMetal1", 1625.160, 1772.680],
    ["TopMetal1", 65.160, 1872.680],
    ["TopMetal1", 125.160, 1872.680],
    ["TopMetal1", 185.160, 1872.680],
    ["TopMetal1", 245.160, 1872.680],
    ["TopMetal1", 305.160, 1872.680],
    ["TopMetal1", 365.160, 1872.680],
    ["TopMetal1", 425.160, 1872.680],
    ["TopMetal1", 485.160, 1872.680],
    ["TopMetal1", 545.160, 1872.680],
    ["TopMetal1", 605.160, 1872.680],
    ["TopMetal1", 665.160, 1872.680],
    ["TopMetal1", 725.160, 1872.680],
    ["TopMetal1", 785.160, 1872.680],
    ["TopMetal1", 845.160, 1872.680],
    ["TopMetal1", 905.160, 1872.680],
    ["TopMetal1", 965.160, 1872.680],
    ["TopMetal1", 1025.160, 1872.680],
    ["TopMetal1", 1085.160, 1872.680],
    ["TopMetal1", 1145.160, 1872.680],
    ["TopMetal1", 1205.160, 1872.680],
    ["TopMetal1", 1265.160, 1872.680],
    ["TopMetal1", 1325.160, 1872.680],
    ["TopMetal1", 1385.160, 1872.680],
    ["TopMetal1", 1445.160, 1872.680],
    ["TopMetal1", 1505.160, 1872.680],
    ["TopMetal1", 1565.160, 1872.680],
    ["TopMetal1", 1625.160, 1872.680],
    ["TopMetal1", 65.160, 1972.680],
    ["TopMetal1", 125.160, 1972.680],
    ["TopMetal1", 185.160, 1972.680],
    ["TopMetal1", 245.160, 1972.680],
    ["TopMetal1", 305.160, 1972.680],
    ["TopMetal1", 365.160, 1972.680],
    ["TopMetal1", 425.160, 1972.680],
    ["TopMetal1", 485.160, 1972.680],
    ["TopMetal1", 545.160, 1972.680],
    ["TopMetal1", 605.160, 1972.680],
    ["TopMetal1", 665.160, 1972.680],
    ["TopMetal1", 725.160, 1972.680],
    ["TopMetal1", 785.160, 1972.680],
    ["TopMetal1", 845.160, 1972.680],
    ["TopMetal1", 905.160, 1972.680],
    ["TopMetal1", 965.160, 1972.680],
    ["TopMetal1", 1025.160, 1972.680],
    ["TopMetal1", 1085.160, 1972.680],
    ["TopMetal1", 1145.160, 1972.680],
    ["TopMetal1", 1205.160, 1972.680],
    ["TopMetal1", 1265.160, 1972.680],
    ["TopMetal1", 1325.160, 1972.680],
    ["TopMetal1", 1385.160, 1972.680],
    ["TopMetal1", 1445.160, 1972.680],
    ["TopMetal1", 1505.160, 1972.680],
    ["TopMetal1", 1565.160, 1972.680],
    ["TopMetal1", 1625.160, 1972.680],
    ["TopMetal1", 65.160, 2072.680],
    ["TopMetal1", 125.160, 2072.680],
    ["TopMetal1", 185.160, 2072.680],
    ["TopMetal1", 245.160, 2072.680],
    ["TopMetal1", 305.160, 2072.680],
    ["TopMetal1", 365.160, 2072.680],
    ["TopMetal1", 425.160, 2072.680],
    ["TopMetal1", 485.160, 2072.680],
    ["TopMetal1", 545.160, 2072.680],
    ["TopMetal1", 605.160, 2072.680],
    ["TopMetal1", 665.160, 2072.680],
    ["TopMetal1", 725.160, 2072.680],
    ["TopMetal1", 785.160, 2072.680],
    ["TopMetal1", 845.160, 2072.680],
    ["TopMetal1", 905.160, 2072.680],
    ["TopMetal1", 965.160, 2072.680],
    ["TopMetal1", 1025.160, 2072.680],
    ["TopMetal1", 1085.160, 2072.680],
    ["TopMetal1", 1145.160, 2072.680],
    ["TopMetal1", 1205.160, 2072.680],
    ["TopMetal1", 1265.160, 2072.680],
    ["TopMetal1", 1325.160, 2072.680],
    ["TopMetal1", 1385.160, 2072.680],
    ["TopMetal1", 1445.160, 2072.680],
    ["TopMetal1", 1505.160, 2072.680],
    ["TopMetal1", 1565.160, 2072.680],
    ["TopMetal1", 1625.160, 2072.680],
    ["TopMetal1", 65.160, 2172.680],
    ["TopMetal1", 125.160, 2172.680],
    ["TopMetal1", 185.160, 2172.680],
    ["TopMetal1", 245.160, 2172.680],
    ["TopMetal1", 305.160, 2172.680],
    ["TopMetal1", 365.160, 2172.680],
    ["TopMetal1", 425.160, 2172.680],
    ["TopMetal1", 485.160, 2172.680],
    ["TopMetal1", 545.160, 2172.680],
    ["TopMetal1", 605.160, 2172.680],
    ["TopMetal1", 665.160, 2172.680],
    ["TopMetal1", 725.160, 2172.680],
    ["TopMetal1", 785.160, 2172.680],
    ["TopMetal1", 845.160, 2172.680],
    ["TopMetal1", 905.160, 2172.680],
    ["TopMetal1", 965.160, 2172.680],
    ["TopMetal1", 1025.160, 2172.680],
    ["TopMetal1", 1085.160, 2172.680],
    ["TopMetal1", 1145.160, 2172.680],
    ["TopMetal1", 1205.160, 2172.680],
    ["TopMetal1", 1265.160, 2172.680],
    ["TopMetal1", 1325.160, 2172.680],
    ["TopMetal1", 1385.160, 2172.680],
    ["TopMetal1", 1445.160, 2172.680],
    ["TopMetal1", 1505.160, 2172.680],
    ["TopMetal1", 1565.160, 2172.680],
    ["TopMetal1", 1625.160, 2172.680],
    ["TopMetal1", 65.160, 2272.680],
    ["TopMetal1", 125.160, 2272.680],
    ["TopMetal1", 185.160, 2272.680],
    ["TopMetal1", 245.160, 2272.680],
    ["TopMetal1", 305.160, 2272.680],
    ["TopMetal1", 365.160, 2272.680],
    ["TopMetal1", 425.160, 2272.680],
    ["TopMetal1", 485.160, 2272.680],
    ["TopMetal1", 545.160, 2272.680],
    ["TopMetal1", 605.160, 2272.680],
    ["TopMetal1", 665.160, 2272.680],
    ["TopMetal1", 725.160, 2272.680],
    ["TopMetal1", 785.160, 2272.680],
    ["TopMetal1", 845.160, 2272.680],
    ["TopMetal1", 905.160, 2272.680],
    ["TopMetal1", 965.160, 2272.680],
    ["TopMetal1", 1025.160, 2272.680],
    ["TopMetal1", 1085.160, 2272.680],
    ["TopMetal1", 1145.160, 2272.680],
    ["TopMetal1", 1205.160, 2272.680],
    ["TopMetal1", 1265.160, 2272.680],
    ["TopMetal1", 1325.160, 2272.680],
    ["TopMetal1", 1385.160, 2272.680],
    ["TopMetal1", 1445.160, 2272.680],
    ["TopMetal1", 1505.160, 2272.680],
    ["TopMetal1", 1565.160, 2272.680],
    ["TopMetal1", 1625.160, 2272.680],
    ["TopMetal1", 65.160, 2372.680],
    ["TopMetal1", 125.160, 2372.680],
    ["TopMetal1", 185.160, 2372.680],
    ["TopMetal1", 245.160, 2372.680],
    ["TopMetal1", 305.160, 2372.680],
    ["TopMetal1", 365.160, 2372.680],
    ["TopMetal1", 425.160, 2372.680],
    ["TopMetal1", 485.160, 2372.680],
    ["TopMetal1", 545.160, 2372.680],
    ["TopMetal1", 605.160, 2372.680],
    ["TopMetal1", 665.160, 2372.680],
    ["TopMetal1", 725.160, 2372.680],
    ["TopMetal1", 785.160, 2372.680],
    ["TopMetal1", 845.160, 2372.680],
    ["TopMetal1", 905.160, 2372.680],
    ["TopMetal1", 965.160, 2372.680],
    ["TopMetal1", 1025.160, 2372.680],
    ["TopMetal1", 1085.160, 2372.680],
    ["TopMetal1", 1145.160, 2372.680],
    ["TopMetal1", 1205.160, 2372.680],
    ["TopMetal1", 1265.160, 2372.680],
    ["TopMetal1", 1325.160, 2372.680],
    ["TopMetal1", 1385.160, 2372.680],
    ["TopMetal1", 1445.160, 2372.680],
    ["TopMetal1", 1505.160, 2372.680],
    ["TopMetal1", 1565.160, 2372.680],
    ["TopMetal1", 1625.160, 2372.680],
]
sources.VSS = [
    ["TopMetal1", 35.160, 122.680],
    ["TopMetal1", 95.160, 122.680],
    ["TopMetal1", 155.160, 122.680],
    ["TopMetal1", 215.160, 122.680],
    ["TopMetal1", 275.160, 122.680],
    ["TopMetal1", 335.160, 122.680],
    ["TopMetal1", 395.160, 122.680],
    ["TopMetal1", 455.160, 122.680],
    ["TopMetal1", 515.160, 122.680],
    ["TopMetal1", 575.160, 122.680],
    ["TopMetal1", 635.160, 122.680],
    ["TopMetal1", 695.160, 122.680],
    ["TopMetal1", 755.160, 122.680],
    ["TopMetal1", 815.160, 122.680],
    ["TopMetal1", 875.160, 122.680],
    ["TopMetal1", 935.160, 122.680],
    ["TopMetal1", 995.160, 122.680],
    ["TopMetal1", 1055.160, 122.680],
    ["TopMetal1", 1115.160, 122.680],
    ["TopMetal1", 1175.160, 122.680],
    ["TopMetal1", 1235.160, 122.680],
    ["TopMetal1", 1295.160, 122.680],
    ["TopMetal1", 1355.160, 122.680],
    ["TopMetal1", 1415.160, 122.680],
    ["TopMetal1", 1475.160, 122.680],
    ["TopMetal1", 1535.160, 122.680],
    ["TopMetal1", 1595.160, 122.680],
    ["TopMetal1", 35.160, 222.680],
    ["TopMetal1", 95.160, 222.680],
    ["TopMetal1", 155.160, 222.680],
    ["TopMetal1", 215.160, 222.680],
    ["TopMetal1", 275.160, 222.680],
    ["TopMetal1", 335.160, 222.680],
    ["TopMetal1", 395.160, 222.680],
    ["TopMetal1", 455.160, 222.680],
    ["TopMetal1", 515.160, 222.680],
    ["TopMetal1", 575.160, 222.680],
    ["TopMetal1", 635.160, 222.680],
    ["TopMetal1", 695.160, 222.680],
    ["TopMetal1", 755.160, 222.680],
    ["TopMetal1", 815.160, 222.680],
    ["TopMetal1", 875.160, 222.680],
    ["TopMetal1", 935.160, 222.680],
    ["TopMetal1", 995.160, 222.680],
    ["TopMetal1", 1055.160, 222.680],
    ["TopMetal1", 1115.160, 222.680],
    ["TopMetal1", 1175.160, 222.680],
    ["TopMetal1", 1235.160, 222.680],
    ["TopMetal1", 1295.160, 222.680],
    ["TopMetal1", 1355.160, 222.680],
    ["TopMetal1", 1415.160, 222.680],
    ["TopMetal1", 1475.160, 222.680],
    ["TopMetal1", 1535.160, 222.680],
    ["TopMetal1", 1595.160, 222.680],
    ["TopMetal1", 35.160, 322.680],
    ["TopMetal1", 95.160, 322.680],
    ["TopMetal1", 155.160, 322.680],
    ["TopMetal1", 215.160, 322.680],
    ["TopMetal1", 275.160, 322.680],
    ["TopMetal1", 335.160, 322.680],
    ["TopMetal1", 395.160, 322.680],
    ["TopMetal1", 455.160, 322.680],
    ["TopMetal1", 515.160, 322.680],
    ["TopMetal1", 575.160, 322.680],
    ["TopMetal1", 635.160, 322.680],
    ["TopMetal1", 695.160, 322.680],
    ["TopMetal1", 755.160, 322.680],
    ["TopMetal1", 815.160, 322.680],
    ["TopMetal1", 875.160, 322.680],
    ["TopMetal1", 935.160, 322.680],
    ["TopMetal1", 995.160, 322.680],
    ["TopMetal1", 1055.160, 322.680],
    ["TopMetal1", 1115.160, 322.680],
    ["TopMetal1", 1175.160, 322.680],
    ["TopMetal1", 1235.160, 322.680],
    ["TopMetal1", 1295.160, 322.680],
    ["TopMetal1", 1355.160, 322.680],
    ["TopMetal1", 1415.160, 322.680],
    ["TopMetal1", 1475.160, 322.680],
    ["TopMetal1", 1535.160, 322.680],
    ["TopMetal1", 1595.160, 322.680],
    ["TopMetal1", 35.160, 422.680],
    ["TopMetal1", 95.160, 422.680],
    ["TopMetal1", 155.160, 422.680],
    ["TopMetal1", 215.160, 422.680],
    ["TopMetal1", 275.160, 422.680],
    ["TopMetal1", 335.160, 422.680],
    ["TopMetal1", 395.160, 422.680],
    ["TopMetal1", 455.160, 422.680],
    ["TopMetal1", 515.160, 422.680],
    ["TopMetal1", 575.160, 422.680],
    ["TopMetal1", 635.160, 422.680],
    ["TopMetal1", 695.160, 422.680],
    ["TopMetal1", 755.160, 422.680],
    ["TopMetal1", 815.160, 422.680],
    ["TopMetal1", 875.160, 422.680],
    ["TopMetal1", 935.160, 422.680],
    ["TopMetal1", 995.160, 422.680],
    ["TopMetal1", 1055.160, 422.680],
    ["TopMetal1", 1115.160, 422.680],
    ["TopMetal1", 1175.160, 422.680],
    ["TopMetal1", 1235.160, 422.680],
    ["TopMetal1", 1295.160, 422.680],
    ["TopMetal1", 1355.160, 422.680],
    ["TopMetal1", 1415.160, 422.680],
    ["TopMetal1", 1475.160, 422.680],
    ["TopMetal1", 1535.160, 422.680],
    ["TopMetal1", 1595.160, 422.680],
    ["TopMetal1", 35.160, 522.680],
    ["TopMetal1", 95.160, 522.680],
    ["TopMetal1", 155.160, 522.680],
    ["TopMetal1", 215.160, 522.680],
    ["TopMetal1", 275.160, 522.680],
    ["TopMetal1", 335.160, 522.680],
    ["TopMetal1", 395.160, 522.680],
    ["TopMetal1", 455.160, 522.680],
    ["TopMetal1", 515.160, 522.680],
    ["TopMetal1", 575.160, 522.680],
    ["TopMetal1", 635.160, 522.680],
    ["TopMetal1", 695.160, 522.680],
    ["TopMetal1", 755.160, 522.680],
    ["TopMetal1", 815.160, 522.680],
    ["TopMetal1", 875.160, 522.680],
    ["TopMetal1", 935.160, 522.680],
    ["TopMetal1", 995.160, 522.680],
    ["TopMetal1", 1055.160, 522.680],
    ["TopMetal1", 1115.160, 522.680],
    ["TopMetal1", 1175.160, 522.680],
    ["TopMetal1", 1235.160, 522.680],
    ["TopMetal1", 1295.160, 522.680],
    ["TopMetal1", 1355.160, 522.680],
    ["TopMetal1", 1415.160, 522.680],
    ["TopMetal1", 1475.160, 522.680],
    ["TopMetal1", 1535.160, 522.680],
    ["TopMetal1", 1595.160, 522.680],
    ["TopMetal1", 35.160, 622.680],
    ["TopMetal1", 95.160, 622.680],
    ["TopMetal1", 155.160, 622.680],
    ["TopMetal1", 215.160, 622.680],
    ["TopMetal1", 275.160, 622.680],
    ["TopMetal1", 335.160, 622.680],
    ["TopMetal1", 395.160, 622.680],
    ["TopMetal1", 455.160, 622.680],
    ["TopMetal1", 515.160, 622.680],
    ["TopMetal1", 575.160, 622.680],
    ["TopMetal1", 635.160, 622.680],
    ["TopMetal1", 695.160, 622.680],
    ["TopMetal1", 755.160, 622.680],
    ["TopMetal1", 815.160, 622.680],
    ["TopMetal1", 875.160, 622.680],
    ["TopMetal1", 935.160, 622.680],
    ["TopMetal1", 995.160, 622.680],
    ["TopMetal1", 1055.160, 622.680],
    ["TopMetal1", 1115.160, 622.680],
    ["TopMetal1", 1175.160, 622.680],
    ["TopMetal1", 1235.160, 622.680],
    ["TopMetal1", 1295.160, 622.680],
    ["TopMetal1", 1355.160, 622.680],
    ["TopMetal1", 1415.160, 622.680],
    ["TopMetal1", 1475.160, 622.680],
    ["TopMetal1", 1535.160, 622.680],
    ["TopMetal1", 1595.160, 622.680],
    ["TopMetal1", 35.160, 722.680],
    ["TopMetal1", 95.160, 722.680],
    ["TopMetal1", 155.160, 722.680],
    ["TopMetal1", 215.160, 722.680],
    ["TopMetal1", 275.160, 722.680],
    ["TopMetal1", 335.160, 722.680],
    ["TopMetal1", 395.160, 722.680],
    ["TopMetal1", 455.160, 722.680],
    ["TopMetal1", 515.160, 722.680],
    ["TopMetal1", 575.160, 722.680],
    ["TopMetal1", 635.160, 722.680],
    ["TopMetal1", 695.160, 722.680],
    ["TopMetal1", 755.160, 722.680],
    ["TopMetal1", 815.160, 722.680],
    ["TopMetal1", 875.160, 722.680],
    ["TopMetal1", 935.160, 722.680],
    ["TopMetal1", 995.160, 722.680],
    ["TopMetal1", 1055.160, 722.680],
    ["TopMetal1", 1115.160, 722.680],
    ["TopMetal1", 1175.160, 722.680],
    ["TopMetal1", 1235.160, 722.680],
    ["TopMetal1", 1295.160, 722.680],
    ["TopMetal1", 1355.160, 722.680],
    ["TopMetal1", 1415.160, 722.680],
    ["TopMetal1", 1475.160, 722.680],
    ["TopMetal1", 1535.160, 722.680],
    ["TopMetal1", 1595.160, 722.680],
    ["TopMetal1", 35.160, 822.680],
    ["TopMetal1", 95.160, 822.680],
    ["TopMetal1", 155.160, 822.680],
    ["TopMetal1", 215.160, 822.680],
    ["TopMetal1", 275.160, 822.680],
    ["TopMetal1", 335.160, 822.680],
    ["TopMetal1", 395.160, 822.680],
    ["TopMetal1", 455.160, 822.680],
    ["TopMetal1", 515.160, 822.680],
    ["TopMetal1", 575.160, 822.680],
    ["TopMetal1", 635.160, 822.680],
    ["TopMetal1", 695.160, 822.680],
    ["TopMetal1", 755.160, 822.680],
    ["TopMetal1", 815.160, 822.680],
    ["TopMetal1", 875.160, 822.680],
    ["TopMetal1", 935.160, 822.680],
    ["TopMetal1", 995.160, 822.680],
    ["TopMetal1", 1055.160, 822.680],
    ["TopMetal1", 1115.160, 822.680],
    ["TopMetal1", 1175.160, 822.680],
    ["TopMetal1", 1235.160, 822.680],
    ["TopMetal1", 1295.160, 822.680],
    ["TopMetal1", 1355.160, 822.680],
    ["TopMetal1", 1415.160, 822.680],
    ["TopMetal1", 1475.160, 822.680],
    ["TopMetal1", 1535.160, 822.680],
    ["TopMetal1", 1595.160, 822.680],
    ["TopMetal1", 35.160, 922.680],
    ["TopMetal1", 95.160, 922.680],
    ["TopMetal1", 155.160, 922.680],
    ["TopMetal1", 215.160, 922.680],
    ["TopMetal1", 275.160, 922.680],
    ["TopMetal1", 335.160, 922.680],
    ["TopMetal1", 395.160, 922.680],
    ["TopMetal1", 455.160, 922.680],
    ["TopMetal1", 515.160, 922.680],
    ["TopMetal1", 575.160, 922.680],
    ["TopMetal1", 635.160, 922.680],
    ["TopMetal1", 695.160, 922.680],
    ["TopMetal1", 755.160, 922.680],
    ["TopMetal1", 815.160, 922.680],
    ["TopMetal1", 875.160, 922.680],
    ["TopMetal1", 935.160, 922.680],
    ["TopMetal1", 995.160, 922.680],
    ["TopMetal1", 1055.160, 922.680],
    ["TopMetal1", 1115.160, 922.680],
    ["TopMetal1", 1175.160, 922.680],
    ["TopMetal1", 1235.160, 922.680],
    ["TopMetal1", 1295.160, 922.680],
    ["TopMetal1", 1355.160, 922.680],
    ["TopMetal1", 1415.160, 922.680],
    ["TopMetal1", 1475.160, 922.680],
    ["TopMetal1", 1535.160, 922.680],
    ["TopMetal1", 1595.160, 922.680],
    ["TopMetal1", 35.160, 1022.680],
    ["TopMetal1", 95.160, 1022.680],
    ["TopMetal1", 155.160, 1022.680],
    ["TopMetal1", 215.160, 1022.680],
    ["TopMetal1", 275.160, 1022.680],
    ["TopMetal1", 335.160, 1022.680],
    ["TopMetal1", 395.160, 1022.680],
    ["TopMetal1", 455.160, 1022.680],
    ["TopMetal1", 515.160, 1022.680],
    ["TopMetal1", 575.160, 1022.680],
    ["TopMetal1", 635.160, 1022.680],
    ["TopMetal1", 695.160, 1022.680],
    ["TopMetal1", 755.160, 1022.680],
    ["TopMetal1", 815.160, 1022.680],
    ["TopMetal1", 875.160, 1022.680],
    ["TopMetal1", 935.160, 1022.680],
    ["TopMetal1", 995.160, 1022.680],
    ["TopMetal1", 1055.160, 1022.680],
    ["TopMetal1", 1115.160, 1022.680],
    ["TopMetal1", 1175.160, 1022.680],
    ["TopMetal1", 1235.160, 1022.680],
    ["TopMetal1", 1295.160, 1022.680],
    ["TopMetal1", 1355.160, 1022.680],
    ["TopMetal1", 1415.160, 1022.680],
    ["TopMetal1", 1475.160, 1022.680],
    ["TopMetal1", 1535.160, 1022.680],
    ["TopMetal1", 1595.160, 1022.680],
    ["TopMetal1", 35.160, 1122.680],
    ["TopMetal1", 95.160, 1122.680],
    ["TopMetal1", 155.160, 1122.680],
    ["TopMetal1", 215.160, 1122.680],
    ["TopMetal1", 275.160, 1122.680],
    ["TopMetal1", 335.160, 1122.680],
    ["TopMetal1", 395.160, 1122.680],
    ["TopMetal1", 455.160, 1122.680],
    ["TopMetal1", 515.160, 1122.680],
    ["TopMetal1", 575.160, 1122.680],
    ["TopMetal1", 635.160, 1122.680],
    ["TopMetal1", 695.160, 1122.680],
    ["TopMetal1", 755.160, 1122.680],
    ["TopMetal1", 815.160, 1122.680],
    ["TopMetal1", 875.160, 1122.680],
    ["TopMetal1", 935.160, 1122.680],
    ["TopMetal1", 995.160, 1122.680],
    ["TopMetal1", 1055.160, 1122.680],
    ["TopMetal1", 1115.160, 1122.680],
    ["TopMetal1", 1175.160, 1122.680],
    ["TopMetal1", 1235.160, 1122.680],
    ["TopMetal1", 1295.160, 1122.680],
    ["TopMetal1", 1355.160, 1122.680],
    ["TopMetal1", 1415.160, 1122.680],
    ["TopMetal1", 1475.160, 1122.680],
    ["TopMetal1", 1535.160, 1122.680],
    ["TopMetal1", 1595.160, 1122.680],
    ["TopMetal1", 35.160, 1222.680],
    ["TopMetal1", 95.160, 1222.680],
    ["TopMetal1", 155.160, 1222.680],
    ["TopMetal1", 215.160, 1222.680],
    ["TopMetal1", 275.160, 1222.680],
    ["TopMetal1", 335.160, 1222.680],
    ["TopMetal1", 395.160, 1222.680],
    ["TopMetal1", 455.160, 1222.680],
    ["TopMetal1", 515.160, 1222.680],
    ["TopMetal1", 575.160, 1222.680],
    ["TopMetal1", 635.160, 1222.680],
    ["TopMetal1", 695.160, 1222.680],
    ["TopMetal1", 755.160, 1222.680],
    ["TopMetal1", 815.160, 1222.680],
    ["TopMetal1", 875.160, 1222.680],
    ["TopMetal1", 935.160, 1222.680],
    ["TopMetal1", 995.160, 1222.680],
    ["TopMetal1", 1055.160, 1222.680],
    ["TopMetal1", 1115.160, 1222.680],
    ["TopMetal1", 1175.160, 1222.680],
    ["TopMetal1", 1235.160, 1222.680],
    ["TopMetal1", 1295.160, 1222.680],
    ["TopMetal1", 1355.160, 1222.680],
    ["TopMetal1", 1415.160, 1222.680],
    ["TopMetal1", 1475.160, 1222.680],
    ["TopMetal1", 1535.160, 1222.680],
    ["TopMetal1", 1595.160, 1222.680],
    ["TopMetal1", 35.160, 1322.680],
    ["TopMetal1", 95.160, 1322.680],
    ["TopMetal1", 155.160, 1322.680],
    ["TopMetal1", 215.160, 1322.680],
    ["TopMetal1", 275.160, 1322.680],
    ["TopMetal1", 335.160, 1322.680],
    ["TopMetal1", 395.160, 1322.680],
    ["TopMetal1", 455.160, 1322.680],
    ["TopMetal1", 515.160, 1322.680],
    ["TopMetal1", 575.160, 1322.680],
    ["TopMetal1", 635.160, 1322.680],
    ["TopMetal1", 695.160, 1322.680],
    ["TopMetal1", 755.160, 1322.680],
    ["TopMetal1", 815.160, 1322.680],
    ["TopMetal1", 875.160, 1322.680],
    ["TopMetal1", 935.160, 1322.680],
    ["TopMetal1", 995.160, 1322.680],
    ["TopMetal1", 1055.160, 1322.680],
    ["TopMetal1", 1115.160, 1322.680],
    ["TopMetal1", 1175.160, 1322.680],
    ["TopMetal1", 1235.160, 1322.680],
    ["TopMetal1", 1295.160, 1322.680],
    ["TopMetal1", 1355.160, 1322.680],
    ["TopMetal1", 1415.160, 1322.680],
    ["TopMetal1", 1475.160, 1322.680],
    ["TopMetal1", 1535.160, 1322.680],
    ["TopMetal1", 1595.160, 1322.680],
    ["TopMetal1", 35.160, 1422.680],
    ["TopMetal1", 95.160, 1422.680],
    ["TopMetal1", 155.160, 1422.680],
    ["TopMetal1", 215.160, 1422.680],
    ["TopMetal1", 275.160, 1422.680],
    ["TopMetal1", 335.160, 1422.680],
    ["TopMetal1", 395.160, 1422.680],
    ["TopMetal1", 455.160, 1422.680],
    ["TopMetal1", 515.160, 1422.680],
    ["TopMetal1", 575.160, 1422.680],
    ["TopMetal1", 635.160, 1422.680],
    ["TopMetal1", 695.160, 1422.680],
    ["TopMetal1", 755.160, 1422.680],
    ["TopMetal1", 815.160, 1422.680],
    ["TopMetal1", 875.160, 1422.680],
    ["TopMetal1", 935.160, 1422.680],
    ["TopMetal1", 995.160, 1422.680],
    ["TopMetal1", 1055.160, 1422.680],
    ["TopMetal1", 1115.160, 1422.680],
    ["TopMetal1", 1175.160, 1422.680],
    ["TopMetal1", 1235.160, 1422.680],
    ["TopMetal1", 1295.160, 1422.680],
    ["TopMetal1", 1355.160, 1422.680],
    ["TopMetal1", 1415.160, 1422.680],
    ["TopMetal1", 1475.160, 1422.680],
    ["TopMetal1", 1535.160, 1422.680],
    ["TopMetal1", 1595.160, 1422.680],
    ["TopMetal1", 35.160, 1522.680],
    ["TopMetal1", 95.160, 1522.680],
    ["TopMetal1", 155.160, 1522.680],
    ["TopMetal1", 215.160, 1522.680],
    ["TopMetal1", 275.160, 1522.680],
    ["TopMetal1", 335.160, 1522.680],
    ["TopMetal1", 395.160, 1522.680],
    ["TopMetal1", 455.160, 1522.680],
    ["TopMetal1", 515.160, 1522.680],
    ["TopMetal1", 575.160, 1522.680],
    ["TopMetal1", 635.160, 1522.680],
    ["TopMetal1", 695.160, 1522.680],
    ["TopMetal1", 755.160, 1522.680],
    ["TopMetal1", 815.160, 1522.680],
    ["TopMetal1", 875.160, 1522.680],
    ["TopMetal1", 935.160, 1522.680],
    ["TopMetal1", 995.160, 1522.680],
    ["TopMetal1", 1055.160, 1522.680],
    ["TopMetal1", 1115.160, 1522.680],
    ["TopMetal1", 1175.160, 1522.680],
    ["TopMetal1", 1235.160, 1522.680],
    ["TopMetal1", 1295.160, 1522.680],
    ["TopMetal1", 1355.160, 1522.680],
    ["TopMetal1", 1415.160, 1522.680],
    ["TopMetal1", 1475.160, 1522.680],
    ["TopMetal1", 1535.160, 1522.680],
    ["TopMetal1", 1595.160, 1522.680],
    ["TopMetal1", 35.160, 1622.680],
    ["TopMetal1", 95.160, 1622.680],
    ["TopMetal1", 155.160, 1622.680],
    ["TopMetal1", 215.160, 1622.680],
    ["TopMetal1", 275.160, 1622.680],
    ["TopMetal1", 335.160, 1622.680],
    ["TopMetal1", 395.160, 1622.680],
    ["TopMetal1", 455.160, 1622.680],
    ["TopMetal1", 515.160, 1622.680],
    ["TopMetal1", 575.160, 1622.680],
    ["TopMetal1", 635.160, 1622.680],
    ["TopMetal1", 695.160, 1622.680],
    ["TopMetal1", 755.160, 1622.680],
    ["TopMetal1", 815.160, 1622.680],
    ["TopMetal1", 875.160, 1622.680],
    ["TopMetal1", 935.160, 1622.680],
    ["TopMetal1", 995.160, 1622.680],
    ["TopMetal1", 1055.160, 1622.680],
    ["TopMetal1", 1115.160, 1622.680],
    ["TopMetal1", 1175.160, 1622.680],
    ["TopMetal1", 1235.160, 1622.680],
    ["TopMetal1", 1295.160, 1622.680],
    ["TopMetal1", 1355.160, 1622.680],
    ["TopMetal1", 1415.160, 1622.680],
    ["TopMetal1", 1475.160, 1622.680],
    ["TopMetal1", 1535.160, 1622.680],
    ["TopMetal1", 1595.160, 1622.680],
    ["TopMetal1", 35.160, 1722.680],
    ["TopMetal1", 95.160, 1722.680],
    ["TopMetal1", 155.160, 1722.680],
    ["TopMetal1", 215.160, 1722.680],
    ["TopMetal1", 275.160, 1722.680],
    ["TopMetal1", 335.160, 1722.680],
    ["TopMetal1", 395.160, 1722.680],
    ["TopMetal1", 455.160, 1722.680],
    ["TopMetal1", 515.160, 1722.680],
    ["TopMetal1", 575.160, 1722.680],
    ["TopMetal1", 635.160, 1722.680],
    ["TopMetal1", 695.160, 1722.680],
    ["TopMetal1", 755.160, 1722.680],
    ["TopMetal1", 815.160, 1722.680],
    ["TopMetal1", 875.160, 1722.680],
    ["TopMetal1", 935.160, 1722.680],
    ["TopMetal1", 995.160, 1722.680],
    ["TopMetal1", 1055.160, 1722.680],
    ["TopMetal1", 1115.160, 1722.680],
    ["TopMetal1", 1175.160, 1722.680],
    ["TopMetal1", 1235.160, 1722.680],
    ["TopMetal1", 1295.160, 1722.680],
    ["TopMetal1", 1355.160, 1722.680],
    ["TopMetal1", 1415.160, 1722.680],
    ["TopMetal1", 1475.160, 1722.680],
    ["TopMetal1", 1535.160, 1722.680],
    ["TopMetal1", 1595.160, 1722.680],
    ["TopMetal1", 35.160, 1822.680],
    ["TopMetal1", 95.160, 1822.680],
    ["TopMetal1", 155.160, 1822.680],
    ["TopMetal1", 215.160, 1822.680],
    ["TopMetal1", 275.160, 1822.680],
    ["TopMetal1", 335.160, 1822.680],
    ["TopMetal1", 395.160, 1822.680],
    ["TopMetal1", 455.160, 1822.680],
    ["TopMetal1", 515.160, 1822.680],
    ["TopMetal1", 575.160, 1822.680],
    ["TopMetal1", 635.160, 1822.680],
    ["TopMetal1", 695.160, 1822.680],
    ["TopMetal1", 755.160, 1822.680],
    ["TopMetal1", 815.160, 1822.680],
    ["TopMetal1", 875.160, 1822.680],
    ["TopMetal1", 935.160, 1822.680],
    ["TopMetal1", 995.160, 1822.680],
    ["TopMetal1", 1055.160, 1822.680],
    ["TopMetal1", 1115.160, 1822.680],
    ["TopMetal1", 1175.160, 1822.680],
    ["TopMetal1", 1235.160, 1822.680],
    ["TopMetal1", 1295.160, 1822.680],
    ["TopMetal1", 1355.160, 1822.680],
    ["TopMetal1", 1415.160, 1822.680],
    ["TopMetal1", 1475.160, 1822.680],
    ["TopMetal1", 1535.160, 1822.680],
    ["TopMetal1", 1595.160, 1822.680],
    ["TopMetal1", 35.160, 1922.680],
    ["TopMetal1", 95.160, 1922.680],
    ["TopMetal1", 155.160, 1922.680],
    ["TopMetal1", 215.160, 1922.680],
    ["TopMetal1", 275.160, 1922.680],
    ["TopMetal1", 335.160, 1922.680],
    ["TopMetal1", 395.160, 1922.680],
    ["TopMetal1", 455.160, 1922.680],
    ["TopMetal1", 515.160, 1922.680],
    ["TopMetal1", 575.160, 1922.680],
    ["TopMetal1", 635.160, 1922.680],
    ["TopMetal1", 695.160, 1922.680],
    ["TopMetal1", 755.160, 1922.680],
    ["TopMetal1", 815.160, 1922.680],
    ["TopMetal1", 875.160, 1922.680],
    ["TopMetal1", 935.160, 1922.680],
    ["TopMetal1", 995.160, 1922.680],
    ["TopMetal1", 1055.160, 1922.680],
    ["TopMetal1", 1115.160, 1922.680],
    ["TopMetal1", 1175.160, 1922.680],
    ["TopMetal1", 1235.160, 1922.680],
    ["TopMetal1", 1295.160, 1922.680],
    ["TopMetal1", 1355.160, 1922.680],
    ["TopMetal1", 1415.160, 1922.680],
    ["TopMetal1", 1475.160, 1922.680],
    ["TopMetal1", 1535.160, 1922.680],
    ["TopMetal1", 1595.160, 1922.680],
    ["TopMetal1", 35.160, 2022.680],
    ["TopMetal1", 95.160, 2022.680],
    ["TopMetal1", 155.160, 2022.680],
    ["TopMetal1", 215.160, 2022.680],
    ["TopMetal1", 275.160, 2022.680],
    ["TopMetal1", 335.160, 2022.680],
    ["TopMetal1", 395.160, 2022.680],
    ["TopMetal1", 455.160, 2022.680],
    ["TopMetal1", 515.160, 2022.680],
    ["TopMetal1", 575.160, 2022.680],
    ["TopMetal1", 635.160, 2022.680],
    ["TopMetal1", 695.160, 2022.680],
    ["TopMetal1", 755.160, 2022.680],
    ["TopMetal1", 815.160, 2022.680],
    ["TopMetal1", 875.160, 2022.680],
    ["TopMetal1", 935.160, 2022.680],
    ["TopMetal1", 995.160, 2022.680],
    ["TopMetal1", 1055.160, 2022.680],
    ["TopMetal1", 1115.160, 2022.680],
    ["TopMetal1", 1175.160, 2022.680],
    ["TopMetal1", 1235.160, 2022.680],
    ["TopMetal1", 1295.160, 2022.680],
    ["TopMetal1", 1355.160, 2022.680],
    ["TopMetal1", 1415.160, 2022.680],
    ["TopMetal1", 1475.160, 2022.680],
    ["TopMetal1", 1535.160, 2022.680],
    ["TopMetal1", 1595.160, 2022.680],
    ["TopMetal1", 35.160, 2122.680],
    ["TopMetal1", 95.160, 2122.680],
    ["TopMetal1", 155.160, 2122.680],
    ["TopMetal1", 215.160, 2122.680],
    ["TopMetal1", 275.160, 2122.680],
    ["TopMetal1", 335.160, 2122.680],
    ["TopMetal1", 395.160, 2122.680],
    ["TopMetal1", 455.160, 2122.680],
    ["TopMetal1", 515.160, 2122.680],
    ["TopMetal1", 575.160, 2122.680],
    ["TopMetal1", 635.160, 2122.680],
    ["TopMetal1", 695.160, 2122.680],
    ["TopMetal1", 755.160, 2122.680],
    ["TopMetal1", 815.160, 2122.680],
    ["TopMetal1", 875.160, 2122.680],
    ["TopMetal1", 935.160, 2122.680],
    ["TopMetal1", 995.160, 2122.680],
    ["TopMetal1", 1055.160, 2122.680],
    ["TopMetal1", 1115.160, 2122.680],
    ["TopMetal1", 1175.160, 2122.680],
    ["TopMetal1", 1235.160, 2122.680],
    ["TopMetal1", 1295.160, 2122.680],
    ["TopMetal1", 1355.160, 2122.680],
    ["TopMetal1", 1415.160, 2122.680],
    ["TopMetal1", 1475.160, 2122.680],
    ["TopMetal1", 1535.160, 2122.680],
    ["TopMetal1", 1595.160, 2122.680],
    ["TopMetal1", 35.160, 2222.680],
    ["TopMetal1", 95.160, 2222.680],
    ["TopMetal1", 155.160, 2222.680],
    ["TopMetal1", 215.160, 2222.680],
    ["TopMetal1", 275.160, 2222.680],
    ["TopMetal1", 335.160, 2222.680],
    ["TopMetal1", 395.160, 2222.680],
    ["TopMetal1", 455.160, 2222.680],
    ["TopMetal1", 515.160, 2222.680],
    ["TopMetal1", 575.160, 2222.680],
    ["TopMetal1", 635.160, 2222.680],
    ["TopMetal1", 695.160, 2222.680],
    ["TopMetal1", 755.160, 2222.680],
    ["TopMetal1", 815.160, 2222.680],
    ["TopMetal1", 875.160, 2222.680],
    ["TopMetal1", 935.160, 2222.680],
    ["TopMetal1", 995.160, 2222.680],
    ["TopMetal1", 1055.160, 2222.680],
    ["TopMetal1", 1115.160, 2222.680],
    ["TopMetal1", 1175.160, 2222.680],
    ["TopMetal1", 1235.160, 2222.680],
    ["TopMetal1", 1295.160, 2222.680],
    ["TopMetal1", 1355.160, 2222.680],
    ["TopMetal1", 1415.160, 2222.680],
    ["TopMetal1", 1475.160, 2222.680],
    ["TopMetal1", 1535.160, 2222.680],
    ["TopMetal1", 1595.160, 2222.680],
    ["TopMetal1", 35.160, 2322.680],
    ["TopMetal1", 95.160, 2322.680],
    ["TopMetal1", 155.160, 2322.680],
    ["TopMetal1", 215.160, 2322.680],
    ["TopMetal1", 275.160, 2322.680],
    ["TopMetal1", 335.160, 2322.680],
    ["TopMetal1", 395.160, 2322.680],
    ["TopMetal1", 455.160, 2322.680],
    ["TopMetal1", 515.160, 2322.680],
    ["TopMetal1", 575.160, 2322.680],
    ["TopMetal1", 635.160, 2322.680],
    ["TopMetal1", 695.160, 2322.680],
    ["TopMetal1", 755.160, 2322.680],
    ["TopMetal1", 815.160, 2322.680],
    ["TopMetal1", 875.160, 2322.680],
    ["TopMetal1", 935.160, 2322.680],
    ["TopMetal1", 995.160, 2322.680],
    ["TopMetal1", 1055.160, 2322.680],
    ["TopMetal1", 1115.160, 2322.680],
    ["TopMetal1", 1175.160, 2322.680],
    ["TopMetal1", 1235.160, 2322.680],
    ["TopMetal1", 1295.160, 2322.680],
    ["TopMetal1", 1355.160, 2322.680],
    ["TopMetal1", 1415.160, 2322.680],
    ["TopMetal1", 1475.160, 2322.680],
    ["TopMetal1", 1535.160, 2322.680],
    ["TopMetal1", 1595.160, 2322.680],
    ["TopMetal1", 35.160, 2422.680],
    ["TopMetal1", 95.160, 2422.680],
    ["TopMetal1", 155.160, 2422.680],
    ["TopMetal1", 215.160, 2422.680],
    ["TopMetal1", 275.160, 2422.680],
    ["TopMetal1", 335.160, 2422.680],
    ["TopMetal1", 395.160, 2422.680],
    ["TopMetal1", 455.160, 2422.680],
    ["TopMetal1", 515.160, 2422.680],
    ["TopMetal1", 575.160, 2422.680],
    ["TopMetal1", 635.160, 2422.680],
    ["TopMetal1", 695.160, 2422.680],
    ["TopMetal1", 755.160, 2422.680],
    ["TopMetal1", 815.160, 2422.680],
    ["TopMetal1", 875.160, 2422.680],
    ["TopMetal1", 935.160, 2422.680],
    ["TopMetal1", 995.160, 2422.680],
    ["TopMetal1", 1055.160, 2422.680],
    ["TopMetal1", 1115.160, 2422.680],
    ["TopMetal1", 1175.160, 2422.680],
    ["TopMetal1", 1235.160, 2422.680],
    ["TopMetal1", 1295.160, 2422.680],
    ["TopMetal1", 1355.160, 2422.680],
    ["TopMetal1", 1415.160, 2422.680],
    ["TopMetal1", 1475.160, 2422.680],
    ["TopMetal1", 1535.160, 2422.680],
    ["TopMetal1", 1595.160, 2422.680],
]
