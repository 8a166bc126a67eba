# Deliberately bad case for the view check, applied to copies of the LEF and the slow Liberty view.
# make check-views-bad expects each of the spoiled items to be reported.

# LEF: a flipped direction, a renamed pin, a wider outline, VSS as a signal
/^  PIN dec_valid$/,/^  END dec_valid$/ s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/
s/^  PIN smp_frame$/  PIN smp_frame_spoiled/
s/^  END smp_frame$/  END smp_frame_spoiled/
s/^  SIZE /  SIZE 1/
/^  PIN VSS$/,/^  END VSS$/ s/USE GROUND ;/USE SIGNAL ;/

# Liberty: ring_rst_n dropped, one bit of a bus flipped
/^    pin("ring_rst_n") {$/,/^    }$/d
/^    pin("path_bin\[0\]") {$/,/^    }$/ s/direction : output;/direction : input;/
