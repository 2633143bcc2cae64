# Pin pix_data[5] moved 0.672 um north along the east edge, onto a free M4 track
/^  PIN pix_data\[5\]$/,/^  END pix_data\[5\]$/s/RECT  300\.804 30\.336 300\.888 30\.36 ;/RECT  300.804 31.008 300.888 31.032 ;/
