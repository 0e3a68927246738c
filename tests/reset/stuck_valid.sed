s/      row_valid_q <= .0;/      row_valid_q <= row_valid_q;/
s/      row_valid_q <= issue_row_valid;/      row_valid_q <= row_valid_q;/
