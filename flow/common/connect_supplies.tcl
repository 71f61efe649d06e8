# Cells that placement and repair add reach VDD and VSS only here, because the stock
# flow connects supplies no earlier than its final report.
global_connect
