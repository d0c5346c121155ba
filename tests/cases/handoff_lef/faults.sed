# a wider outline, a renamed pin, a moved pin and a pin on the wrong layer
s/^  SIZE [0-9.]* BY/  SIZE 190.000 BY/
s/^  PIN div_sync$/  PIN div_sync_in/
s/^  END div_sync$/  END div_sync_in/
/^  PIN clk_d2_out$/,/^  END clk_d2_out$/s/RECT .*;/RECT 184.534 10.000 184.734 10.024 ;/
/^  PIN sample_valid$/,/^  END sample_valid$/s/LAYER M4 ;/LAYER M3 ;/
