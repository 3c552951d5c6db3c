# every cell of the spare group at the ring node removed
/^    - spare_g30_[a-z0-9]* [A-Z]/d
