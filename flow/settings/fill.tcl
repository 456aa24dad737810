# Fill

# The wider fillers hold more Activ and GatPoly per site than sg13g2_fill_2, and the same Metal1
# (the rails alone), so they can replace it after routing.
set fill_filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set fill_rules flow/settings/fill.json
