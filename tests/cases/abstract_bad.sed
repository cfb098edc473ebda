# dr_ready dropped
/^    PIN dr_ready$/,/^    END dr_ready$/d

# clk moved from M7 to M5
/^    PIN clk$/,/^    END clk$/s/LAYER M7 ;/LAYER M5 ;/

# M2 left open
/^        LAYER M2 ;$/,/^        LAYER M3 ;$/{/RECT/d}

# reserved M6 track at y = 100.368 um closed
/^    OBS$/,/^    END$/{/^        LAYER M6 ;$/a\            RECT 10 100.3 20 100.4 ;
}
