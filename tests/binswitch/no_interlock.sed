s/  assign hi_request = ~sel & ~lo_select;/  assign hi_request = ~sel;/
s/  assign lo_request = sel & ~hi_select;/  assign lo_request = sel;/
