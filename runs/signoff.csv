name,figure,value
xcor,cell_area_um2,782377
xcor,core_area_um2,3.16037e+06
xcor,die_area_um2,3.24371e+06
xcor,synth_cells,85593
xcor,wire_length_um,2.73111e+06
