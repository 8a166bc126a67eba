# placeholder until make OUTLINE=deep feed-points writes the grid's feed points
