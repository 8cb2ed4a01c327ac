# Ingoda-DFE fill settings

# Row gaps
# Decap cells take the row gaps ahead of the plain fill cells. The fill cells
# carry too little Activ, and the space outside the rows and memories can't
# hold the rest of the kit's minimum Activ density (see the plan).
set row_decaps {sg13g2_decap_8 sg13g2_decap_4}
