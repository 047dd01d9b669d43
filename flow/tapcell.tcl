# rows
# row pieces under 20 um go, since no strap reaches their rails
cut_rows -row_min_width 20
