# base outline, current stepping
