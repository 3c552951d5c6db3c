0,/^    {changed /s/^    {changed /    {new /
