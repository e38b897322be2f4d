# short outline, next stepping: the top 4% of the height is removed
