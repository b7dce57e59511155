select
sum[3]
