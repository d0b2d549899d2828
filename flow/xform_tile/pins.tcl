# Transform tile pins

# Put every signal pin on the spine edge, on M3 and M5, away from the M5 supply straps
place_pins -hor_layers M4 -ver_layers {M3 M5} -exclude left:* -exclude right:* -exclude top:*
